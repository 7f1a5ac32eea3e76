# POWER RATIOS
# Each load is one bench run, measured on the final netlists with parasitics
# at the typical corner over the interval that the run prints. The ratio
# script counts each tile copy by the tile's own run of the same load, in
# place of what the top's run added for it.
# Each grade has six runs of its own power configurations (signoff/power/),
# and each run its own folder, such as build/power/mlse_tile_workload at
# 680 ps and build/power/mlse_tile_1600_workload at 625 ps.
POWER_DIR ?= build/power
POWER_JOBS ?= 4
POWER_LOADS := workload half idle

power_run_workload := test=workload,seed=1
power_window_workload := steady_start_ns steady_end_ns
power_run_half := test=half,seed=2
power_window_half := steady_start_ns steady_end_ns
power_run_idle := test=idle,seed=3
power_window_idle := idle_start_ns idle_end_ns

# $(call power_out,CONFIG,LOAD)
power_out = $(POWER_DIR)/$(1)_$(2)

POWER_LEVELS := mlse_tile mlse_top

define power_run_rule
power-run-$(1)-$(2):
	@mkdir -p $(POWER_DIR)
	CORE_PERIOD=$(call config_period,$(1)) signoff run signoff/power/$(1).toml --only power -j $(POWER_JOBS) \
	  --out $(call power_out,$(1),$(2)) -D power_run=$(power_run_$(2)) -D power_from=$(word 1,$(power_window_$(2))) \
	  -D power_to=$(word 2,$(power_window_$(2)))

.PHONY: power-run-$(1)-$(2)
endef
$(foreach period,$(GRADE_PERIODS),$(foreach level,$(POWER_LEVELS),$(foreach load,$(POWER_LOADS), \
  $(eval $(call power_run_rule,$(call grade_config,$(level),$(period)),$(load))))))

# Release 1.5 targets. At 1.60 GHz the ratios of release 1.4 hold, and the
# chip's full-load standard-cell power may be release 1.4's 228.046 mW scaled
# to 625 ps plus 5%. At 1.47 GHz that power may be 1.4's plus 5%, and the
# ratios are printed with no verdict.
POWER_TARGETS_625 := half_cells=0.57 half_total=0.57 half_allowance=0.60 idle_cells=0.15 full_cells_mw=260.6
POWER_TARGETS_680 := full_cells_mw=239.4
POWER_RATIO_OPTIONS_625 :=
POWER_RATIO_OPTIONS_680 := --unjudged-ratios

# FLAT TIMING
# Both levels' final netlists and parasitics as the grade's sign-off runs wrote
# them. The period goes to every timer session, as the grade's configuration
# gives it to sign-off's.
FLAT_DIR ?= $(POWER_DIR)/flat_timing
FLAT_JOBS ?= 4

# STATIC IR DROP AT FULL LOAD
# The top's grid fed as sign-off feeds it at full load: the top's own cells at
# their power in the top's full-load run, each tile at the configured
# power.macro_mw and each SRAM at its Liberty power plus power.macro_mw. The
# top's worst drop plus the tile's own from its sign-off run, scaled to the
# configured tile power, must stay within the specification per rail.
# IR_BUILD names the level's build folder, whose final.def is analysed; each
# grade writes to a folder named after its top configuration.
IR_BUILD ?= build/mlse_top
IR_DEF ?= $(IR_BUILD)/final.def
IR_ABSTRACT ?= build/mlse_tile/mlse_tile.lef
IR_THREADS ?= 4
# The analysis takes seconds. A hung one is stopped so that the check fails.
IR_TIMEOUT_S ?= 600
# The typical corner's supply, at which the power runs were measured, and the
# specification's drop per rail.
IR_SUPPLY_V := 0.7
IR_SPEC_PCT := 3.0
# Each feed point is a square as wide as the M9 strap under its bump.
IR_SOURCE_UM := 2
# The layer and length of the tile's supply pin segments, as its abstract cuts them.
IR_TILE_PIN_LAYER := $(word 2,$(TILE_PIN_SEGMENTS))
IR_TILE_PIN_PITCH := $(word 4,$(TILE_PIN_SEGMENTS))

# RULES OF EACH GRADE
# $(1) is the period. tile-power-check-PERIOD holds the top configuration's
# power.macro_mw.mlse_tile to the tile's full-load run at that period.
define power_grade_rules
power-runs-$(1): $(foreach level,$(POWER_LEVELS),$(foreach load,$(POWER_LOADS), \
  power-run-$(call grade_config,$(level),$(1))-$(load)))

power-ratios-$(1): scripts/power_ratios.py
	python3 scripts/power_ratios.py --tile-count 8 --period-ps $(1) \
	  --top-config signoff/power/$(call grade_config,mlse_top,$(1)).toml $(POWER_RATIO_OPTIONS_$(1)) \
	  $(addprefix --target ,$(POWER_TARGETS_$(1))) \
	  $(foreach load,$(POWER_LOADS),--tile-$(load) $(call power_out,$(call grade_config,mlse_tile,$(1)),$(load)) \
	  --top-$(load) $(call power_out,$(call grade_config,mlse_top,$(1)),$(load)))

flat-timing-$(1): scripts/flat_timing.py scripts/flat_timing.tcl
	@python3 scripts/flat_timing.py --core-period $(1) --tile-run build/signoff/$(call grade_config,mlse_tile,$(1)) \
	  --top-run build/signoff/$(call grade_config,mlse_top,$(1)) --out $(FLAT_DIR)$(grade_suffix_$(1)) \
	  --jobs $(FLAT_JOBS) --sdc constraints/mlse_top.sdc --modes func shift \
	  --libs SS "$(SLOW_LIBS) $(SRAM_LIBS)" --libs TT "$(TYPICAL_LIBS) $(SRAM_LIBS)" --libs FF "$(FAST_LIBS) $(SRAM_LIBS)"

tile-power-check-$(1): scripts/tile_power_check.py scripts/power_ratios.py
	python3 scripts/tile_power_check.py --config signoff/$(call grade_config,mlse_top,$(1)).toml --period-ps $(1) \
	  --tile-run $(call power_out,$(call grade_config,mlse_tile,$(1)),workload) \
	  --top-run $(call power_out,$(call grade_config,mlse_top,$(1)),workload)

ir-full-load-$(1): scripts/ir_full_load.py scripts/power_ratios.py scripts/tile_power_check.py flow/ir_full_load.tcl
	@mkdir -p $(call ir_dir,$(1))
	rm -f $(call ir_dir,$(1))/report.txt $(call ir_dir,$(1))/session.time
	python3 scripts/ir_full_load.py table --period-ps $(1) \
	  --top-run $(call power_out,$(call grade_config,mlse_top,$(1)),workload) \
	  --tile-run $(call power_out,$(call grade_config,mlse_tile,$(1)),workload) \
	  --config signoff/$(call grade_config,mlse_top,$(1)).toml --abstract $(IR_ABSTRACT) \
	  --tile-pin-layer $(IR_TILE_PIN_LAYER) --tile-pin-pitch $(IR_TILE_PIN_PITCH) --def $(IR_DEF) \
	  --supply-volts $(IR_SUPPLY_V) --source-um $(IR_SOURCE_UM) --spec-pct $(IR_SPEC_PCT) --signoff-power \
	  --out $(call ir_dir,$(1))
	THREADS=$(IR_THREADS) IR_DEF=$(IR_DEF) IR_MACRO_LEFS="$(SRAM_LEFS) $(call ir_dir,$(1))/mlse_tile.lef" \
	  IR_SETUP=$(call ir_dir,$(1))/setup.txt IR_POWER_TABLE=$(call ir_dir,$(1))/power.tsv IR_WORK=$(call ir_dir,$(1)) \
	  IR_REPORT=$(call ir_dir,$(1))/report.txt \
	  /usr/bin/time -f "seconds %e\npeak_kb %M" -o $(call ir_dir,$(1))/session.time \
	  timeout $(IR_TIMEOUT_S) env $(LAYOUT_RUN) flow/ir_full_load.tcl \
	  > $(call ir_dir,$(1))/session.log 2>&1 \
	  || { tail -5 $(call ir_dir,$(1))/session.log; \
	       echo "IR CHIP ERROR: the analysis failed or ran over $(IR_TIMEOUT_S) s"; exit 1; }
	python3 scripts/ir_full_load.py chip --out $(call ir_dir,$(1)) --time $(call ir_dir,$(1))/session.time \
	  --tile-report build/signoff/$(call grade_config,mlse_tile,$(1))/report.json

.PHONY: power-runs-$(1) power-ratios-$(1) flat-timing-$(1) tile-power-check-$(1) ir-full-load-$(1)
endef
ir_dir = build/ir_full_load/$(call grade_config,$(notdir $(IR_BUILD)),$(1))
$(foreach period,$(GRADE_PERIODS),$(eval $(call power_grade_rules,$(period))))

# BOTH GRADES
power-runs: $(foreach period,$(GRADE_PERIODS),power-runs-$(period))
power-ratios: $(foreach period,$(GRADE_PERIODS),power-ratios-$(period))
tile-power-check: $(foreach period,$(GRADE_PERIODS),tile-power-check-$(period))
ir-full-load: $(foreach period,$(GRADE_PERIODS),ir-full-load-$(period))

# A flat timer session of the chip holds some 5 GB, so the two periods run in
# turn, each with FLAT_JOBS sessions, rather than side by side.
flat-timing:
	@status=0; for period in $(GRADE_PERIODS); do $(MAKE) --no-print-directory flat-timing-$$period || status=1; done; \
	exit $$status

.PHONY: power-runs power-ratios flat-timing ir-full-load tile-power-check
