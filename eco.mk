# FUNCTIONAL ECO OF THE TOP
# A change after the top is routed stands as patches in eco/. They are applied
# to a copy of rtl/ and tb/, the copy is synthesized with the top's settings,
# and the changed cones are brought into the routed top's database.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := build/eco/source
ECO_BUILD := build/mlse_top_eco

# With eco/ empty there is no change to make. Stop at once rather than build
# the whole top first for an ECO stage that would only copy it.
ECO_GOALS := eco-source eco-synth eco-patch eco-layout $(ECO_SOURCE)% $(ECO_BUILD)/%
ECO_EMPTY := eco/ holds no patch, so there is no functional change to apply
ifneq ($(and $(filter $(ECO_GOALS),$(MAKECMDGOALS)),$(if $(ECO_PATCHES),,empty)),)
$(error $(ECO_EMPTY))
endif

# PATCHED COPY
# The copy is made again whenever a source file or a patch changes, and each
# patch must apply cleanly.
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv))

$(ECO_SOURCE).stamp: FORCE
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SOURCE)/copied: $(ECO_SOURCE).stamp
	@$(if $(ECO_PATCHES),true,echo "$(ECO_EMPTY)"; exit 1)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	find $(ECO_SOURCE) -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	touch $@

eco-source: $(ECO_SOURCE)/copied

# RESYNTHESIS
# The same settings as the routed top, on the patched RTL.
mlse_top_eco_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(mlse_top_RTL))

$(ECO_BUILD)/synth.stamp: $(ECO_SOURCE)/copied FORCE
	@$(STAMP) $@ THREADS=$(THREADS) "DONT_USE=$(DONT_USE_CELLS)" "UNGATED=$(mlse_top_UNGATED_REGISTERS)" \
	  "GATE_MAX_BITS=$(mlse_top_CLOCK_GATE_MAX_BITS)" $(mlse_top_eco_RTL) $(mlse_top_MACRO_LIBS) \
	  constraints/mlse_top.sdc $(SYNTH_SCRIPT) tools/tools.mk

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	DESIGN=mlse_top OUT_DIR=$(ECO_BUILD) RTL_FILES="$(mlse_top_eco_RTL)" SDC_FILE=constraints/mlse_top.sdc \
	  BLACK_BOXES="$(mlse_top_BLACK_BOXES)" UNGATED_REGISTERS="$(mlse_top_UNGATED_REGISTERS)" \
	  MACRO_LIBS="$(mlse_top_MACRO_LIBS)" MACRO_LEFS="$(mlse_top_MACRO_LEFS:build/%=)" \
	  CLOCK_GATE_MAX_BITS="$(mlse_top_CLOCK_GATE_MAX_BITS)" $(SYNTH_RUN) > $(ECO_BUILD)/logs/synth.log 2>&1
	@grep -E "^(cells|registers|area) " $(ECO_BUILD)/synth.results

eco-synth: $(ECO_BUILD)/synth.v

.PHONY: eco-source eco-synth
.PRECIOUS: $(ECO_SOURCE).stamp $(ECO_SOURCE)/copied $(ECO_BUILD)/synth.stamp $(ECO_BUILD)/synth.v

# CHANGED CONES
# The registers and clock gates whose next state differs between the routed
# top's netlist and the revised one, with the revised cones that feed them.
ECO_LIBERTY = $(SYNTH_LIBS)

$(ECO_BUILD)/patch.tcl: build/mlse_top/synth.v $(ECO_BUILD)/synth.v scripts/eco_cones.py scripts/netlist.py \
  build/mlse_tile/mlse_tile.lef
	python3 scripts/eco_cones.py --released build/mlse_top/synth.v --revised $(ECO_BUILD)/synth.v --top mlse_top \
	  --lefs $(CELL_LEFS) $(mlse_top_MACRO_LEFS) --macros $(SRAMS) mlse_tile --libs $(ECO_LIBERTY) \
	  --tcl $@ --report $(ECO_BUILD)/patch.json

# LAYOUT ECO
# From the top's finished database: the new cones are placed beside the logic
# they join with every other cell locked, and only the nets whose pins changed
# are routed again.
$(ECO_BUILD)/final.stamp: build/mlse_top/final.odb $(ECO_BUILD)/patch.tcl FORCE
	@$(STAMP) $@ build/mlse_top/final.odb $(ECO_BUILD)/patch.tcl $(mlse_top_PLACE_VIEWS) $(mlse_top_FAST_VIEWS) \
	  constraints/mlse_top.sdc $(FLOW_COMMON) flow/mlse_top/config.tcl flow/mlse_top/decode_eco.tcl

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	LEVEL=mlse_top BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/mlse_top.sdc MACRO_LEFS="$(mlse_top_MACRO_LEFS)" \
	  MACRO_LIBS="$(mlse_top_MACRO_LIBS)" PLACE_VIEWS="$(mlse_top_PLACE_VIEWS)" FAST_VIEWS="$(mlse_top_FAST_VIEWS)" START_DB=build/mlse_top/final.odb \
	  ECO_PATCH=$(ECO_BUILD)/patch.tcl $(LAYOUT_RUN) flow/mlse_top/decode_eco.tcl > $(ECO_BUILD)/logs/decode_eco.log 2>&1
	@cat $(ECO_BUILD)/reports/decode_eco.summary | grep -v "^removed\|^rerouted"

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/merge_gds.py $(mlse_top_BLOCK_GDS)
	$(PYTHON_EXE) scripts/merge_gds.py --design mlse_top --def $(ECO_BUILD)/final.def --tech $(LAYER_MAP) \
	  --lefs $(TECH_LEF) $(CELL_LEFS) $(mlse_top_MACRO_LEFS) --gds $(CELL_GDS) --blocks $(mlse_top_BLOCK_GDS) \
	  --black-boxes $(mlse_top_LAYOUTLESS) --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$(ECO_BUILD) STAGE=final MACRO_LEFS="$(mlse_top_MACRO_LEFS)" \
	  PICTURE_WIDTH=$(mlse_top_FINAL_PICTURE_WIDTH) openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl \
	  > $(ECO_BUILD)/logs/final_picture.log 2>&1

eco-patch: $(ECO_BUILD)/patch.tcl
eco-layout: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.png

.PHONY: eco-patch eco-layout
.PRECIOUS: $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/final.stamp $(ECO_BUILD)/final.odb
