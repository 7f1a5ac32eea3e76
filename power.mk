# POWER RATIOS
# Each load is one bench run, measured on the final netlists with parasitics
# at the typical corner over the interval that the run prints. The ratio
# script counts each tile copy by the tile's own run of the same load, in
# place of what the top's run added for it.
POWER_DIR ?= build/power
POWER_JOBS ?= 4
POWER_CONFIG_mlse_tile ?= signoff/power/mlse_tile.toml
POWER_CONFIG_mlse_top ?= signoff/power/mlse_top.toml
POWER_LOADS := workload half idle

power_run_workload := test=workload,seed=1
power_window_workload := steady_start_ns steady_end_ns
power_run_half := test=half,seed=2
power_window_half := steady_start_ns steady_end_ns
power_run_idle := test=idle,seed=3
power_window_idle := idle_start_ns idle_end_ns

power_out = $(POWER_DIR)/$(1)_$(2)

POWER_LEVELS := mlse_tile mlse_top

define power_run_rule
power-run-$(1)-$(2):
	@mkdir -p $(POWER_DIR)
	signoff run $(POWER_CONFIG_$(1)) --only power -j $(POWER_JOBS) --out $(call power_out,$(1),$(2)) \
	  -D power_run=$(power_run_$(2)) -D power_from=$(word 1,$(power_window_$(2))) -D power_to=$(word 2,$(power_window_$(2)))

.PHONY: power-run-$(1)-$(2)
endef
$(foreach level,$(POWER_LEVELS),$(foreach load,$(POWER_LOADS),$(eval $(call power_run_rule,$(level),$(load)))))

power-runs: $(foreach level,$(POWER_LEVELS),$(foreach load,$(POWER_LOADS),power-run-$(level)-$(load)))

# Release 1.4 targets: the ratios of release 1.2, and full-load standard-cell
# power no higher than release 1.3's 233.126 mW, so that fewer hold buffers are
# not paid for in clock power.
POWER_TARGETS := half_cells=0.57 half_total=0.57 half_allowance=0.60 idle_cells=0.15 full_cells_mw=233.126

power-ratios: scripts/power_ratios.py
	python3 scripts/power_ratios.py --tile-count 8 --top-config $(POWER_CONFIG_mlse_top) $(addprefix --target ,$(POWER_TARGETS)) \
	  $(foreach load,$(POWER_LOADS),--tile-$(load) $(call power_out,mlse_tile,$(load)) \
	  --top-$(load) $(call power_out,mlse_top,$(load)))

# FLAT TIMING
# Both levels' final netlists and parasitics as the sign-off runs wrote them.
FLAT_TILE_RUN ?= build/signoff/mlse_tile
FLAT_TOP_RUN ?= build/signoff/mlse_top
FLAT_DIR ?= $(POWER_DIR)/flat_timing
FLAT_JOBS ?= 4

# Corners carry the names that the parasitics files have. The SRAMs have a
# typical view only, which serves every corner.
flat-timing: scripts/flat_timing.py scripts/flat_timing.tcl
	@python3 scripts/flat_timing.py --tile-run $(FLAT_TILE_RUN) --top-run $(FLAT_TOP_RUN) --out $(FLAT_DIR) \
	  --jobs $(FLAT_JOBS) --sdc constraints/mlse_top.sdc --modes func shift \
	  --libs SS "$(SLOW_LIBS) $(SRAM_LIBS)" --libs TT "$(TYPICAL_LIBS) $(SRAM_LIBS)" --libs FF "$(FAST_LIBS) $(SRAM_LIBS)"

# STATIC IR DROP AT FULL LOAD
# The top's grid fed as sign-off feeds it at full load: the top's own cells at
# their power in the top's full-load run, each tile at the configured
# power.macro_mw and each SRAM at its Liberty power plus power.macro_mw. The
# top's worst drop plus the tile's own from its sign-off run, scaled to the
# configured tile power, must stay within the specification per rail.
# IR_BUILD names the level's build folder, whose final.def is analysed.
IR_BUILD ?= build/mlse_top
IR_DEF ?= $(IR_BUILD)/final.def
IR_TOP_RUN ?= $(call power_out,mlse_top,workload)
IR_TILE_RUN ?= $(call power_out,mlse_tile,workload)
IR_TILE_SIGNOFF ?= build/signoff/mlse_tile
IR_CONFIG ?= signoff/mlse_top.toml
IR_ABSTRACT ?= build/mlse_tile/mlse_tile.lef
IR_DIR ?= build/ir_full_load/$(notdir $(IR_BUILD))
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

ir-full-load: scripts/ir_full_load.py scripts/power_ratios.py scripts/tile_power_check.py flow/ir_full_load.tcl
	@mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/report.txt $(IR_DIR)/session.time
	python3 scripts/ir_full_load.py table --top-run $(IR_TOP_RUN) --tile-run $(IR_TILE_RUN) --config $(IR_CONFIG) \
	  --abstract $(IR_ABSTRACT) --tile-pin-layer $(IR_TILE_PIN_LAYER) --tile-pin-pitch $(IR_TILE_PIN_PITCH) \
	  --def $(IR_DEF) --supply-volts $(IR_SUPPLY_V) --source-um $(IR_SOURCE_UM) --spec-pct $(IR_SPEC_PCT) \
	  --signoff-power --out $(IR_DIR)
	THREADS=$(IR_THREADS) IR_DEF=$(IR_DEF) IR_MACRO_LEFS="$(SRAM_LEFS) $(IR_DIR)/mlse_tile.lef" \
	  IR_SETUP=$(IR_DIR)/setup.txt IR_POWER_TABLE=$(IR_DIR)/power.tsv IR_WORK=$(IR_DIR) IR_REPORT=$(IR_DIR)/report.txt \
	  /usr/bin/time -f "seconds %e\npeak_kb %M" -o $(IR_DIR)/session.time \
	  timeout $(IR_TIMEOUT_S) env $(LAYOUT_RUN) flow/ir_full_load.tcl \
	  > $(IR_DIR)/session.log 2>&1 \
	  || { tail -5 $(IR_DIR)/session.log; echo "IR CHIP ERROR: the analysis failed or ran over $(IR_TIMEOUT_S) s"; exit 1; }
	python3 scripts/ir_full_load.py chip --out $(IR_DIR) --time $(IR_DIR)/session.time \
	  --tile-report $(IR_TILE_SIGNOFF)/report.json

# TILE POWER IN SIGN-OFF
# The top's configuration must count each tile at no less than its full-load run.
TILE_POWER_CONFIG ?= signoff/mlse_top.toml
TILE_POWER_TILE_RUN ?= $(call power_out,mlse_tile,workload)
TILE_POWER_TOP_RUN ?= $(call power_out,mlse_top,workload)

tile-power-check: scripts/tile_power_check.py scripts/power_ratios.py
	python3 scripts/tile_power_check.py --config $(TILE_POWER_CONFIG) \
	  --tile-run $(TILE_POWER_TILE_RUN) --top-run $(TILE_POWER_TOP_RUN)

.PHONY: power-runs power-ratios flat-timing ir-full-load tile-power-check
