# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the summary line counts them.
CI_STEPS := model-test bench-mlse_tile bench-mlse_top lock-mlse_tile_1600 lock-mlse_top_1600 bench-queue \
  bench-frameclear bench-more bench-handshake bench-frameheld bench-lockstep bench-isolation flow gate-mlse_tile \
  gate-mlse_top gatesim-frameclear equiv-mlse_tile equiv-mlse_top equiv-mutant early-mlse_tile early-mlse_top \
  early-mlse_tile_1600 early-mlse_top_1600

ci:
	python3 scripts/ci.py $(CI_STEPS)

# MODEL AND CHECK SCRIPTS
model-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/test_checks.py tests/test_tile_power.py tests/test_ir_chip.py tests/test_keepout.py tests/test_pins.py tests/test_setup_classes.py

# The metal-only ECO scripts of release 1.3 (scripts/eco_*.py, flow/eco_route.tcl,
# flow/mlse_top/spare_eco*.tcl) run at 8ac7d83. No layout since needs them, so
# their tests run here, outside CI.
eco-test:
	python3 -m pytest -q -p no:cacheprovider tests/test_eco.py

.PHONY: eco-test

# SIGN-OFF GROUPS ON THE SOURCES
# Each sign-off command gets CORE_PERIOD for its configuration, since the
# Makefile exports 625 ps to every recipe.
bench-%:
	CORE_PERIOD=$(call config_period,$*) signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage \
	  --out build/ci/signoff_$* -j $(THREADS)

# The grade's configurations take design.json, the bench and its extra runs
# from the specification's, and the bench runs every clock at design.json's
# period (signoff help function). bench, coverage and mutants would only repeat
# the runs above, which take some 15 of CI's 25 minutes, so the grade's
# configurations get the lock and design groups alone.
lock-%:
	CORE_PERIOD=$(call config_period,$*) signoff run signoff/$*.toml --only lock,design --out build/ci/signoff_$* \
	  -j $(THREADS)

# DIRECTED RUNS
# The chunk queue's worst case, the cycle of a FRAME_ERR clear and the tile's
# operand isolation are judged by probes inside the design. The sign-off bench
# check also runs mutants on a flattened netlist, where those probes cannot
# bind, so these three run here.
# The simulator exits 0 on a failed comparison, so the verdict is the log's.
DIRECTED_DIR := build/directed
DIRECTED_RTL = rtl/mlse_pkg.sv $(filter-out rtl/mlse_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_BENCH := tb/mlse_tb_pkg.sv tb/mlse_tb_if.sv tb/mlse_ahb_master_pkg.sv tb/mlse_stream_source_pkg.sv \
  tb/mlse_stream_scoreboard_pkg.sv tb/mlse_top_test_pkg.sv tb/mlse_top_tb.sv tb/mlse_queue_probe.sv
FRAME_BENCH := $(filter-out tb/mlse_queue_probe.sv,$(TOP_BENCH)) tb/mlse_frame_probe.sv
ISOLATION_RUNS := full,0,1 sparse,1,2 sparse,3,3 sparse,2,4

bench-queue:
	@mkdir -p $(DIRECTED_DIR)
	$(call simulate,mlse_top_tb,$(DIRECTED_RTL) $(TOP_BENCH) +test=burst +seed=12,$(CELL_MODELS) $(SRAM_MODELS)) \
	  > $(DIRECTED_DIR)/queue.log 2>&1 || { tail -5 $(DIRECTED_DIR)/queue.log; exit 1; }
	@grep -E "^chunk queue peak|^BENCH" $(DIRECTED_DIR)/queue.log
	@grep -q "^chunk queue peak 20 of 20 entries" $(DIRECTED_DIR)/queue.log && grep -qx "BENCH PASS" $(DIRECTED_DIR)/queue.log

# A clear that wins over a framing error in its cycle must have happened at least once.
bench-frameclear:
	@mkdir -p $(DIRECTED_DIR)
	$(call simulate,mlse_top_tb,$(DIRECTED_RTL) $(FRAME_BENCH) +test=frameclear +seed=13,$(CELL_MODELS) $(SRAM_MODELS)) \
	  > $(DIRECTED_DIR)/frameclear.log 2>&1 || { tail -5 $(DIRECTED_DIR)/frameclear.log; exit 1; }
	@grep -E "^frame clear|^BENCH" $(DIRECTED_DIR)/frameclear.log
	@grep -qE "^frame clear with error in cycle: [1-9]" $(DIRECTED_DIR)/frameclear.log \
	  && grep -qx "BENCH PASS" $(DIRECTED_DIR)/frameclear.log

# The frameclear run on the top's routed netlist with the tiles' own, on the
# kit's cell models, from an unknown start: the FRAME_ERR clear in gates.
GATE_SIM_NETLISTS = build/checks/mlse_tile/final/sim.v build/checks/mlse_top/final/sim.v

gatesim-frameclear: $(GATE_SIM_NETLISTS)
	@mkdir -p $(DIRECTED_DIR)
	$(call simulate_gates,mlse_top_tb,rtl/mlse_pkg.sv $(GATE_SIM_NETLISTS) $(filter-out tb/mlse_queue_probe.sv,$(TOP_BENCH)) \
	  +test=frameclear +seed=13,$(CELL_MODELS) $(SRAM_MODELS)) > $(DIRECTED_DIR)/gatesim_frameclear.log 2>&1 \
	  || { tail -5 $(DIRECTED_DIR)/gatesim_frameclear.log; exit 1; }
	@grep -E "^BENCH|FIGURE clears" $(DIRECTED_DIR)/gatesim_frameclear.log
	@grep -qx "BENCH PASS" $(DIRECTED_DIR)/gatesim_frameclear.log

# The sign-off bench takes at most twelve runs. These four run here instead, on
# the RTL with the same bench: the second seeds of gaps, resets and setchange,
# and the sweep of every unmapped word.
MORE_RUNS := gaps,9 resets,10 setchange,11 unmapped_all,14

bench-more:
	@mkdir -p $(DIRECTED_DIR)
	@for run in $(MORE_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); \
	  log=$(DIRECTED_DIR)/more_$$1_$$2.log; \
	  $(call simulate,mlse_top_tb,$(DIRECTED_RTL) $(filter-out tb/mlse_queue_probe.sv,$(TOP_BENCH)) \
	    +test=$$1 +seed=$$2,$(CELL_MODELS) $(SRAM_MODELS)) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  echo "$$1 seed $$2: $$(grep -E '^BENCH' $$log | tail -1)"; \
	  grep -qx "BENCH PASS" $$log || exit 1; \
	done

# The stream handshakes at the ports (tests/handshake_tb.sv), on the RTL with the
# bench's packages: out_ready and in_valid toggling every cycle in mid-traffic,
# and core and AHB resets in mid-traffic with both high, low and toggling around
# each release. Each run fails when a case that it counts never happened.
HANDSHAKE_DIR := build/handshake
HANDSHAKE_BENCH := $(filter-out tb/mlse_top_tb.sv tb/mlse_queue_probe.sv,$(TOP_BENCH)) tests/handshake_tb.sv
HANDSHAKE_RUNS := toggle,1 reset,2

bench-handshake:
	@mkdir -p $(HANDSHAKE_DIR)
	@for run in $(HANDSHAKE_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); \
	  log=$(HANDSHAKE_DIR)/$$1_$$2.log; \
	  $(call simulate,mlse_handshake_tb,$(DIRECTED_RTL) $(HANDSHAKE_BENCH) \
	    +test=$$1 +seed=$$2,$(CELL_MODELS) $(SRAM_MODELS)) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  echo "$$1 seed $$2: $$(grep -E '^BENCH' $$log | tail -1)"; \
	  grep -qx "BENCH PASS" $$log || exit 1; \
	done

.PHONY: bench-handshake

# FRAME_ERR while a set change holds a first beat in the input stage
# (tests/frame_err_held_tb.sv), at 680 ps and 625 ps. Two framing errors on the
# beats taken right after that first beat must read 2 while in_ready is low for
# the drain and reload, and a clear written then must leave 0 after the reload.
# A run also fails when its log lacks one of the three figures.
FRAMEHELD_DIR := build/frameheld
FRAMEHELD_BENCH := $(filter-out tb/mlse_top_tb.sv tb/mlse_queue_probe.sv,$(TOP_BENCH)) tests/frame_err_held_tb.sv
FRAMEHELD_RUNS := 0.68,1 0.625,2
FRAMEHELD_FIGURES := held cycles,frame_err while held,frame_err after reload

bench-frameheld:
	@mkdir -p $(FRAMEHELD_DIR)
	@for run in $(FRAMEHELD_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); \
	  log=$(FRAMEHELD_DIR)/period_$$1_seed_$$2.log; \
	  $(call simulate,mlse_frame_err_held_tb,$(DIRECTED_RTL) $(FRAMEHELD_BENCH) \
	    +period_ns=$$1 +seed=$$2,$(CELL_MODELS) $(SRAM_MODELS)) > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  echo "$$1 ns seed $$2: $$(grep -E '^(held cycles|frame_err (while|after) [a-z ]+):' $$log | tr '\n' ' ')$$(grep -E '^BENCH' $$log | tail -1)"; \
	  echo "$(FRAMEHELD_FIGURES)" | tr , '\n' | while read -r figure; do \
	    grep -qE "^$$figure: [0-9]+$$" $$log || { echo "no figure \"$$figure\" in $$log"; exit 1; }; \
	  done || exit 1; \
	  grep -qx "BENCH PASS" $$log || exit 1; \
	done

.PHONY: bench-frameheld

# LOCKSTEP WITH RELEASE 1.4
# Release 1.4's reorder (tests/cases/reorder_1_4, written by git show
# dc99490:rtl/mlse_top_reorder.sv) is bound beside the present one and fed the
# same inputs, and every output is compared in every cycle, unknown bits
# included. Each run names a count that must not be zero in it.
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_SOURCES := $(LOCKSTEP_DIR)/mlse_top_reorder_1_4.sv tests/reorder_lockstep.sv
LOCKSTEP_RUNS := mlse_top_tb,gaps,4,stalls mlse_top_tb,gaps,9,transfers_after_stall \
  mlse_handshake_tb,toggle,1,transfers_after_stall mlse_handshake_tb,reset,2,resets_in_traffic
lockstep_bench = $(if $(filter mlse_handshake_tb,$(1)),$(HANDSHAKE_BENCH),$(filter-out tb/mlse_queue_probe.sv,$(TOP_BENCH)))

bench-lockstep: tests/reorder_lockstep.sv tests/cases/reorder_1_4/mlse_top_reorder.sv
	@mkdir -p $(LOCKSTEP_DIR)
	@sed 's/^module mlse_top_reorder (/module mlse_top_reorder_1_4 (/' tests/cases/reorder_1_4/mlse_top_reorder.sv \
	  > $(LOCKSTEP_DIR)/mlse_top_reorder_1_4.sv
	@grep -q "^module mlse_top_reorder_1_4 (" $(LOCKSTEP_DIR)/mlse_top_reorder_1_4.sv
	@for run in $(LOCKSTEP_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); \
	  log=$(LOCKSTEP_DIR)/$$2_$$3.log; \
	  case $$1 in mlse_handshake_tb) bench="$(call lockstep_bench,mlse_handshake_tb)";; \
	    *) bench="$(call lockstep_bench,mlse_top_tb)";; esac; \
	  $(call simulate,$$1,$(DIRECTED_RTL) $(LOCKSTEP_SOURCES) $$bench +test=$$2 +seed=$$3,$(CELL_MODELS) $(SRAM_MODELS)) \
	    > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	  echo "$$2 seed $$3: $$(grep -E '^LOCKSTEP' $$log | cut -d' ' -f2- | tr '\n' ' ')$$(grep -E '^BENCH' $$log | tail -1)"; \
	  grep -qx "LOCKSTEP PASS" $$log && grep -qx "BENCH PASS" $$log || exit 1; \
	  grep -qE "^LOCKSTEP $$4 [1-9]" $$log || { echo "no $$4 in $$2 seed $$3"; exit 1; }; \
	done

.PHONY: bench-lockstep

bench-isolation:
	@mkdir -p $(DIRECTED_DIR)
	@for run in $(ISOLATION_RUNS); do \
	  set -- $$(echo $$run | tr , ' '); \
	  log=$(DIRECTED_DIR)/isolation_$$1_$$3.log; \
	  $(call simulate,mlse_tile_tb,$(mlse_tile_RTL) tb/mlse_tb_pkg.sv tb/mlse_tile_tb.sv \
	    $(call simulate_define,OPERAND_ISOLATION) +test=$$1 +set=$$2 +seed=$$3,$(CELL_MODELS)) > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep -E "judged|^BENCH" $$log | tail -2; \
	  grep -qx "BENCH PASS" $$log || exit 1; \
	done

.PHONY: bench-queue bench-frameclear bench-more bench-isolation gatesim-frameclear

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
# Each configuration, the grade's too, on its level's placed layout.
early-%: build/$$(call config_level,$$*)/place.odb
	CORE_PERIOD=$(call config_period,$*) signoff run signoff/$*.toml --early build/$(call config_level,$*)/place.def \
	  --out build/ci/early_$* -j $(THREADS)

# ROUTING AND TIMING GATES ON THE LAST STAGE
# Negative slack or router markers pass only where signoff/pending lists them.
gate_macros_mlse_tile :=
gate_macros_mlse_top := $(SRAMS) mlse_tile

gate-%: build/%/final.odb scripts/flow_gate.py
	python3 scripts/flow_gate.py --level $* --macros "$(gate_macros_$*)"

.PHONY: ci model-test

# WHOLE SIGN-OFF
# Both levels from the sources to GDS, the sign-off command on the tile and
# the top at both periods, then the project's own checks, flat timing, power,
# the hold buffer counts and the hand-off checks of both grades. Outside CI.
# The top's runs read the tile's, and each whole run takes most of the
# machine, so the four run in turn, each into build/signoff/CONFIG. The own
# checks and the twelve power runs then share the cores, three at a time.
signoff: prerequisites
	@status=0; \
	$(MAKE) flow || status=1; \
	$(MAKE) signoff-mlse_tile || status=1; \
	$(MAKE) signoff-mlse_tile_1600 || status=1; \
	$(MAKE) signoff-mlse_top || status=1; \
	$(MAKE) signoff-mlse_top_1600 || status=1; \
	$(MAKE) -k -j3 checks flat-timing power-runs || status=1; \
	$(MAKE) -k -j3 power-ratios tile-power-check ir-full-load check-hold-mlse_tile check-hold-mlse_top handoff-check \
	  handoff-spef-check handoff-check-bad handoff-spef-check-bad || status=1; \
	exit $$status

# SIGNOFF_OPTIONS=--release applies the release bars, SIGNOFF_OPTIONS=--record
# writes a level's figures to runs/signoff.csv.
SIGNOFF_OPTIONS ?=

signoff-%:
	CORE_PERIOD=$(call config_period,$*) signoff run signoff/$*.toml -j $(THREADS) $(SIGNOFF_OPTIONS)

.PHONY: signoff
