SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

include tools/tools.mk

# MACHINE
# Thread counts are pinned, so that every run repeats exactly.
export THREADS := 8

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := RVT LVT SLVT
VT_TAG_RVT := R
VT_TAG_LVT := L
VT_TAG_SLVT := SL

library_set = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export PLATFORM_DIR
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
export SLOW_LIBS := $(strip $(call library_set,SS,$(VTS)))
export TYPICAL_LIBS := $(strip $(call library_set,TT,$(VTS)))
export FAST_LIBS := $(strip $(call library_set,FF,$(VTS)))
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Synthesis maps to RVT and LVT alone. SLVT stays for the layout's repair, so that
# it ends far below its limit of a quarter of the cells.
SYNTH_VTS := RVT LVT
export SYNTH_LIBS := $(strip $(call library_set,SS,$(SYNTH_VTS)))

SRAMS := fakeram_256x64 fakeregfile_128x64 fakeram7_64x256
SRAM_LEFS := $(foreach sram,$(SRAMS),$(LEF_DIR)/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)

# Flip-flops are DFFHQN only, the cells with a scan twin (SDFH). Clock gates are
# the ICG cells, and the weak xp cells stay out as in the kit's own flow.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*DC*
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R

STAMP := python3 scripts/stamp.py

# CLOCK
# The constraints take the core period from CORE_PERIOD (ps), 680 when unset.
# Synthesis and layout close at the 1.60 GHz grade's 625 ps, and sign-off then
# judges the same layout at 625 ps and at 680 ps. The value is part of every
# stage's stamp, as the constraints are.
export CORE_PERIOD := 625
SDC_VARS := CORE_PERIOD=$(CORE_PERIOD)

# GRADES
# Each level has a sign-off configuration for each period: signoff/LEVEL.toml
# at the specification's 680 ps and signoff/LEVEL_1600.toml at 625 ps. Every
# rule after the layout that reads the constraints sets CORE_PERIOD itself,
# because the export above would otherwise turn a 680 ps run into a 625 ps one.
GRADE_PERIODS := 680 625
grade_suffix_680 :=
grade_suffix_625 := _1600
# $(call grade_config,LEVEL,PERIOD), such as mlse_top_1600 for mlse_top at 625
grade_config = $(1)$(grade_suffix_$(2))
# $(call config_period,CONFIG) and $(call config_level,CONFIG)
config_period = $(if $(filter %_1600,$(1)),625,680)
config_level = $(1:%_1600=%)

# LEVELS
LEVELS := mlse_tile mlse_top
RTL_COMMON := rtl/mlse_pkg.sv rtl/mlse_clock_gate.sv rtl/mlse_sync.sv

mlse_tile_RTL = $(RTL_COMMON) $(sort $(wildcard rtl/mlse_tile*.sv))
mlse_tile_BLACK_BOXES :=
mlse_tile_MACRO_LEFS :=
mlse_tile_MACRO_LIBS :=
mlse_tile_PLACE_VIEWS :=
mlse_tile_UNGATED_REGISTERS :=
# Up to 64 bits behind one inferred gate, so that a word has one gate and the
# layout builds a tree behind it. The free-running tree then ends at far fewer
# gates, which release 1.1 clocked in every cycle.
mlse_tile_CLOCK_GATE_MAX_BITS := 64
mlse_tile_FAST_VIEWS :=
mlse_tile_PICTURE_WIDTH := 1600
mlse_tile_FINAL_PICTURE_WIDTH := 600

# The top sees the tile as a hardened block: its RTL declares the ports, and its
# abstract and timing view come from the tile's own layout.
mlse_top_RTL = $(RTL_COMMON) rtl/mlse_tile.sv $(sort $(filter-out $(RTL_COMMON) rtl/mlse_tile%,$(wildcard rtl/mlse_*.sv)))

# Both levels are built from rtl/. Release 1.3's top, a metal-only change on the
# 1.2 top, is built from its own commit.
mlse_tile_SYNTH_RTL = $(mlse_tile_RTL)
mlse_tile_SYNTH_SOURCE :=
mlse_top_SYNTH_RTL = $(mlse_top_RTL)
mlse_top_SYNTH_SOURCE :=
mlse_top_BLACK_BOXES := mlse_tile
mlse_top_MACRO_LEFS := $(SRAM_LEFS) build/mlse_tile/mlse_tile.lef
mlse_top_MACRO_LIBS := $(SRAM_LIBS)
mlse_top_PLACE_VIEWS := build/mlse_tile/mlse_tile_slow.lib
# Every register keeps the clock gate that synthesis infers for it: out_ready
# reaches one register at its pin and steers no enable.
mlse_top_UNGATED_REGISTERS :=
mlse_top_CLOCK_GATE_MAX_BITS := 64
mlse_top_FAST_VIEWS := build/mlse_tile/mlse_tile_fast.lib
mlse_top_PICTURE_WIDTH := 4000
mlse_top_FINAL_PICTURE_WIDTH := 1200

FLOW_COMMON := flow/common.tcl flow/scan.tcl flow/spares.tcl tools/layout_hooks.tcl tools/tools.mk

# SYNTHESIS
build/%/synth.stamp: $$($$*_SYNTH_SOURCE) FORCE
	@$(STAMP) $@ THREADS=$(THREADS) "DONT_USE=$(DONT_USE_CELLS)" "UNGATED=$($*_UNGATED_REGISTERS)" \
	  "GATE_MAX_BITS=$($*_CLOCK_GATE_MAX_BITS)" $($*_SYNTH_RTL) $($*_MACRO_LIBS) \
	  constraints/$*.sdc $(SDC_VARS) $(SYNTH_SCRIPT) tools/tools.mk

build/%/synth.v: build/%/synth.stamp
	@mkdir -p build/$*/logs
	DESIGN=$* OUT_DIR=build/$* RTL_FILES="$($*_SYNTH_RTL)" SDC_FILE=constraints/$*.sdc \
	  BLACK_BOXES="$($*_BLACK_BOXES)" UNGATED_REGISTERS="$($*_UNGATED_REGISTERS)" MACRO_LIBS="$($*_MACRO_LIBS)" MACRO_LEFS="$($*_MACRO_LEFS:build/%=)" \
	  CLOCK_GATE_MAX_BITS="$($*_CLOCK_GATE_MAX_BITS)" $(SYNTH_RUN) > build/$*/logs/synth.log 2>&1
	@grep -E "^(cells|registers|area) " build/$*/synth.results

# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own .odb and
# .def. Its stamp holds the content of every input, so an unchanged input
# never starts it again.
layout_env = LEVEL=$* BUILD_DIR=build/$* SDC_FILE=constraints/$*.sdc \
  MACRO_LEFS="$($*_MACRO_LEFS)" MACRO_LIBS="$($*_MACRO_LIBS)"

build/%/floorplan.stamp: build/%/synth.v $$($$*_MACRO_LEFS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) constraints/$*.sdc $(SDC_VARS) $(FLOW_COMMON) flow/$*/config.tcl flow/$*/floorplan.tcl

build/%/floorplan.odb: build/%/floorplan.stamp
	@mkdir -p build/$*/logs build/$*/reports
	$(layout_env) $(LAYOUT_RUN) flow/$*/floorplan.tcl > build/$*/logs/floorplan.log 2>&1

build/%/pdn.stamp: build/%/floorplan.odb FORCE
	@$(STAMP) $@ build/$*/floorplan.odb $(FLOW_COMMON) flow/$*/config.tcl flow/$*/pdn.tcl $(wildcard flow/$*/pins.tcl)

build/%/pdn.odb: build/%/pdn.stamp
	$(layout_env) $(LAYOUT_RUN) flow/$*/pdn.tcl > build/$*/logs/pdn.log 2>&1

build/%/place.stamp: build/%/pdn.odb $$($$*_PLACE_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) constraints/$*.sdc $(SDC_VARS) $(FLOW_COMMON) flow/$*/config.tcl flow/$*/place.tcl

build/%/place.odb: build/%/place.stamp
	$(layout_env) PLACE_VIEWS="$($*_PLACE_VIEWS)" $(LAYOUT_RUN) flow/$*/place.tcl > build/$*/logs/place.log 2>&1
	python3 scripts/path_groups.py build/$*/reports/place.endpoints --out build/$*/reports/place.groups
	@cat build/$*/reports/place.summary

# From the clock tree on, hold is repaired at FF too, with the blocks' fast views.
clocked_env = PLACE_VIEWS="$($*_PLACE_VIEWS)" FAST_VIEWS="$($*_FAST_VIEWS)"

build/%/cts.stamp: build/%/place.odb $$($$*_FAST_VIEWS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) constraints/$*.sdc $(SDC_VARS) $(FLOW_COMMON) flow/$*/config.tcl flow/$*/cts.tcl

build/%/cts.odb: build/%/cts.stamp
	$(layout_env) $(clocked_env) $(LAYOUT_RUN) flow/$*/cts.tcl > build/$*/logs/cts.log 2>&1
	python3 scripts/path_groups.py build/$*/reports/cts.endpoints --out build/$*/reports/cts.groups
	@cat build/$*/reports/cts.summary

# ROUTING
# Global routing repairs on routed estimates, detailed routing follows its guides,
# and the ECO stage repairs the last misses on extracted wires. Both levels run
# the same scripts with their own settings.
define routed_stage
build/%/$(1).stamp: build/%/$(2).odb FORCE
	@$$(STAMP) $$@ build/$$*/$(2).odb $$($$*_PLACE_VIEWS) $$($$*_FAST_VIEWS) constraints/$$*.sdc $$(SDC_VARS) $$(FLOW_COMMON) \
	  flow/$$*/config.tcl flow/$(1).tcl

build/%/$(1).odb: build/%/$(1).stamp
	$$(layout_env) $$(clocked_env) $$(LAYOUT_RUN) flow/$(1).tcl > build/$$*/logs/$(1).log 2>&1
	python3 scripts/path_groups.py build/$$*/reports/$(1).endpoints --out build/$$*/reports/$(1).groups
	@cat build/$$*/reports/$(1).summary
endef
$(eval $(call routed_stage,grt,cts))
$(eval $(call routed_stage,route,grt))
$(eval $(call routed_stage,eco,route))
$(eval $(call routed_stage,final,eco))

# The stream holds the cells as instances of the kit's own layouts. At the top
# the tiles come from their own stream, and the SRAM models have no layout.
mlse_tile_BLOCK_GDS :=
mlse_tile_LAYOUTLESS :=
mlse_top_BLOCK_GDS := build/mlse_tile/final.gds
mlse_top_LAYOUTLESS := $(SRAMS)

build/%/final.gds: build/%/final.odb scripts/merge_gds.py $$($$*_BLOCK_GDS)
	$(PYTHON_EXE) scripts/merge_gds.py --design $* --def build/$*/final.def --tech $(LAYER_MAP) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $($*_MACRO_LEFS) --gds $(CELL_GDS) --blocks $($*_BLOCK_GDS) \
	  --black-boxes $($*_LAYOUTLESS) --out $@ > build/$*/logs/gds.log 2>&1

# TILE VIEWS FOR THE TOP
# Both come from the finished tile. Each timing view is written in a session
# with its corner alone, so that no corner's delays leak into another's view.
# The top's IR analysis feeds a hardened block's current in at the centre of
# each of its supply pin shapes, so a whole strap would take the tile's 30 mA
# at mid-height. Each M5 strap is written as segments one top M6 pitch long,
# cut midway between the top's M6 straps in every orientation of the tile, so
# that the current enters along the strap as the rows draw it.
TILE_PIN_SEGMENTS := --layer M5 --pitch 5.4 --offset 2.295

build/mlse_tile/abstract.stamp: build/mlse_tile/final.odb FORCE
	@$(STAMP) $@ build/mlse_tile/final.odb flow/views.tcl scripts/cut_pin_obstructions.py \
	  scripts/segment_supply_pins.py "SEGMENTS=$(TILE_PIN_SEGMENTS)" $(FLOW_COMMON) \
	  flow/mlse_tile/config.tcl

build/mlse_tile/mlse_tile.lef: build/mlse_tile/abstract.stamp
	LEVEL=mlse_tile BUILD_DIR=build/mlse_tile VIEW=abstract STAGE=final $(LAYOUT_RUN) flow/views.tcl \
	  > build/mlse_tile/logs/abstract.log 2>&1
	python3 scripts/cut_pin_obstructions.py --tech $(TECH_LEF) $@
	python3 scripts/segment_supply_pins.py $(TILE_PIN_SEGMENTS) $@

TILE_CORNERS := slow typical fast

build/mlse_tile/timing_%.stamp: build/mlse_tile/final.odb FORCE
	@$(STAMP) $@ CORNER=$* build/mlse_tile/final.odb flow/views.tcl constraints/mlse_tile.sdc $(SDC_VARS) $(FLOW_COMMON) \
	  flow/mlse_tile/config.tcl

build/mlse_tile/mlse_tile_%.lib: build/mlse_tile/timing_%.stamp
	LEVEL=mlse_tile BUILD_DIR=build/mlse_tile SDC_FILE=constraints/mlse_tile.sdc VIEW=timing STAGE=final \
	  CORNER=$* SIGNOFF_MODE=func $(LAYOUT_RUN) flow/views.tcl > build/mlse_tile/logs/timing_$*.log 2>&1

# PICTURES AND CHECKS
build/%/place.png: build/%/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/$* STAGE=place MACRO_LEFS="$($*_MACRO_LEFS)" PICTURE_WIDTH=$($*_PICTURE_WIDTH) \
	  openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl > build/$*/logs/picture.log 2>&1

build/%/final.png: build/%/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=build/$* STAGE=final MACRO_LEFS="$($*_MACRO_LEFS)" PICTURE_WIDTH=$($*_FINAL_PICTURE_WIDTH) \
	  openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl > build/$*/logs/final_picture.log 2>&1

# The top's router must reach every pin of the abstract in each orientation.
check-tile-abstract: build/mlse_tile/mlse_tile.lef flow/mlse_tile/abstract_check.tcl
	BUILD_DIR=build/mlse_tile $(LAYOUT_RUN) flow/mlse_tile/abstract_check.tcl > build/mlse_tile/logs/abstract_check.log 2>&1 \
	  || { tail -3 build/mlse_tile/logs/abstract_check.log; exit 1; }
	@grep "abstract check:" build/mlse_tile/logs/abstract_check.log

check-floorplan-%: build/%/place.odb
	MACRO_LEFS="$($*_MACRO_LEFS)" python3 scripts/check_floorplan.py --level $* --def build/$*/place.def

# The finished level is held to the same floorplan and scan targets, and must
# have been closed at the period that the Makefile gives.
check-final-%: build/%/final.odb check-period-%
	MACRO_LEFS="$($*_MACRO_LEFS)" python3 scripts/check_floorplan.py --level $* --stage final --def build/$*/final.def

check-period-%: build/%/final.odb
	@for stage in place cts grt eco final; do \
	  grep -qx "period_ps $(CORE_PERIOD).0" build/$*/reports/$$stage.summary \
	    || { echo "PERIOD FAIL $*: the $$stage stage did not close at $(CORE_PERIOD) ps"; exit 1; }; \
	done; echo "PERIOD PASS $*: every stage closed at $(CORE_PERIOD) ps"

# The top's pins stand where release 1.3 had them (flow/mlse_top/pins.tcl).
check-pins-mlse_top: build/mlse_top/final.odb scripts/pins_from_def.py flow/mlse_top/pins.tcl
	python3 scripts/pins_from_def.py build/mlse_top/final.def --check flow/mlse_top/pins.tcl

# TARGETS BY LEVEL
tile-synth: build/mlse_tile/synth.v
tile-floorplan: build/mlse_tile/floorplan.odb
tile-pdn: build/mlse_tile/pdn.odb
tile-place: build/mlse_tile/place.odb build/mlse_tile/place.png
tile-check: check-floorplan-mlse_tile
tile-cts: build/mlse_tile/cts.odb
tile-grt: build/mlse_tile/grt.odb
tile-route: build/mlse_tile/route.odb
tile-eco: build/mlse_tile/eco.odb
tile-final: build/mlse_tile/final.odb build/mlse_tile/final.gds build/mlse_tile/final.png
tile-views: build/mlse_tile/mlse_tile.lef $(foreach corner,$(TILE_CORNERS),build/mlse_tile/mlse_tile_$(corner).lib)
tile-abstract-check: check-tile-abstract
top-synth: build/mlse_top/synth.v
top-floorplan: build/mlse_top/floorplan.odb
top-pdn: build/mlse_top/pdn.odb
top-place: build/mlse_top/place.odb build/mlse_top/place.png
top-check: check-floorplan-mlse_top
top-cts: build/mlse_top/cts.odb
top-grt: build/mlse_top/grt.odb
top-route: build/mlse_top/route.odb
top-eco: build/mlse_top/eco.odb
top-final: build/mlse_top/final.odb build/mlse_top/final.gds build/mlse_top/final.png
top-final-check: check-final-mlse_top check-pins-mlse_top

# The flow takes both levels through detailed routing and the routed ECO, and
# then the 1.2 top through the metal-only ECO of release 1.3. The top reads the
# finished tile's abstract and views, so the tile goes to the end.
# It goes as far as it can: with -k a failing stage leaves the others running,
# and the target still fails.
# CLOCK NETWORK LOAD
# The clock network's load ahead of the clock gates and behind them, on the
# clock tree stage's placed wires, to judge a tree before routing.
clock-load-%: build/%/cts.odb flow/clock_load.tcl
	$(layout_env) PLACE_VIEWS="$($*_PLACE_VIEWS)" FAST_VIEWS="$($*_FAST_VIEWS)" STAGE=cts \
	  $(LAYOUT_RUN) flow/clock_load.tcl > build/$*/logs/clock_load.log 2>&1
	@cat build/$*/reports/cts.clock_load

flow:
	$(MAKE) -k tile-check tile-final check-period-mlse_tile tile-views top-check top-final top-final-check


FORCE:

.PHONY: FORCE flow ci tile-synth tile-floorplan tile-pdn tile-place tile-check tile-cts \
  tile-grt tile-route tile-eco tile-final tile-views tile-abstract-check check-tile-abstract \
  top-synth top-floorplan top-pdn top-place top-check top-cts top-grt top-route top-eco top-final \
  top-final-check
.PRECIOUS: build/%/synth.stamp build/%/floorplan.stamp build/%/pdn.stamp build/%/place.stamp \
  build/%/synth.v build/%/floorplan.odb build/%/pdn.odb build/%/place.odb build/%/cts.stamp build/%/cts.odb \
  build/%/grt.stamp build/%/grt.odb build/%/route.stamp build/%/route.odb build/%/eco.stamp build/%/eco.odb \
  build/%/final.stamp build/%/final.odb build/mlse_tile/abstract.stamp build/mlse_tile/timing_%.stamp

include checks.mk ci.mk equiv.mk power.mk timing.mk
include handoff.mk
include prerequisites.mk

# HOLD BUFFER CLASSES
# The finished level's hold buffer chains at FF on sign-off's extraction, sorted
# into classes by the registers they sit between (runs/hold-recovery.rst).
# HOLD_DIR and HOLD_SPEF name another layout of the level, such as release 1.3's
# changed top (build/mlse_top_eco, build/signoff/mlse_top_eco/parasitics/FF.spef),
# and HOLD_POWER a power run's instance table for each class's power.
# The buffers belong to the layout, not to a grade, so they are counted once,
# with the specification's period, extraction and full-load power.
hold-classes-%: HOLD_DIR = build/$*
hold-classes-%: HOLD_SPEF = build/signoff/$*/parasitics/FF.spef
hold-classes-%: HOLD_POWER =
hold-classes-%: flow/hold_classes.tcl scripts/hold_classes.py FORCE
	$(layout_env) BUILD_DIR=$(HOLD_DIR) FAST_VIEWS="$($*_FAST_VIEWS)" STAGE=final SPEF_FILE=$(HOLD_SPEF) \
	  CORE_PERIOD=680 OUT_FILE=$(HOLD_DIR)/reports/hold.chains $(LAYOUT_RUN) flow/hold_classes.tcl \
	  > $(HOLD_DIR)/logs/hold_classes.log 2>&1
	python3 scripts/hold_classes.py --level $* --buffers $(HOLD_DIR)/reports/hold.chains.buffers \
	  $(if $(HOLD_POWER),--power $(HOLD_POWER)) $(HOLD_DIR)/reports/hold.chains | tee $(HOLD_DIR)/reports/hold.classes

# The release targets: at most half of release 1.3's hold buffers at each level
# (2,539 in the tile, 9,255 at the top).
HOLD_BUFFER_LIMIT_mlse_tile := 1269
HOLD_BUFFER_LIMIT_mlse_top := 4627

# Pattern rules never serve a .PHONY target, so these are not declared so.
check-hold-%: hold-classes-% FORCE
	python3 scripts/hold_classes.py --level $* --max-buffers $(HOLD_BUFFER_LIMIT_$*) \
	  --buffers build/$*/reports/hold.chains.buffers --power $(call power_out,$*,workload)/power/instances.tsv \
	  build/$*/reports/hold.chains

