# RELEASE 1.2 TOP
# The top's flow builds release 1.2 from a copy of rtl/ with the patches in
# eco/ applied, so that the metal-only ECO of release 1.3 starts from the 1.2
# database. The copy is made again whenever a source file or a patch changes,
# and each patch must apply cleanly.
BASE_PATCHES := $(sort $(wildcard eco/*.patch))
BASE_COPIED := $(sort $(wildcard rtl/*.sv))

$(BASE_SOURCE).stamp: FORCE
	@$(STAMP) $@ $(BASE_COPIED) $(BASE_PATCHES)

$(BASE_SOURCE)/copied: $(BASE_SOURCE).stamp
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	cp --parents $(BASE_COPIED) $(BASE_SOURCE)/
	for patch in $(BASE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(BASE_SOURCE) < $$patch || exit 1; \
	done
	find $(BASE_SOURCE) -name '*.rej' -o -name '*.orig' | grep . && exit 1 || true
	touch $@

base-source: $(BASE_SOURCE)/copied

.PHONY: base-source
.PRECIOUS: $(BASE_SOURCE).stamp $(BASE_SOURCE)/copied

# RESYNTHESIS OF RELEASE 1.3
# rtl/ as it stands, with the same settings as the 1.2 top.
ECO_BUILD := build/mlse_top_eco

$(ECO_BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ THREADS=$(THREADS) "DONT_USE=$(DONT_USE_CELLS)" "UNGATED=$(mlse_top_UNGATED_REGISTERS)" \
	  "GATE_MAX_BITS=$(mlse_top_CLOCK_GATE_MAX_BITS)" $(mlse_top_RTL) $(mlse_top_MACRO_LIBS) \
	  constraints/mlse_top.sdc $(SYNTH_SCRIPT) tools/tools.mk

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	DESIGN=mlse_top OUT_DIR=$(ECO_BUILD) RTL_FILES="$(mlse_top_RTL)" SDC_FILE=constraints/mlse_top.sdc \
	  BLACK_BOXES="$(mlse_top_BLACK_BOXES)" UNGATED_REGISTERS="$(mlse_top_UNGATED_REGISTERS)" \
	  MACRO_LIBS="$(mlse_top_MACRO_LIBS)" MACRO_LEFS="$(mlse_top_MACRO_LEFS:build/%=)" \
	  CLOCK_GATE_MAX_BITS="$(mlse_top_CLOCK_GATE_MAX_BITS)" $(SYNTH_RUN) > $(ECO_BUILD)/logs/synth.log 2>&1
	@grep -E "^(cells|registers|area) " $(ECO_BUILD)/synth.results

eco-synth: $(ECO_BUILD)/synth.v

.PHONY: eco-synth
.PRECIOUS: $(ECO_BUILD)/synth.stamp $(ECO_BUILD)/synth.v

# METAL-ONLY ECO OF RELEASE 1.3
# The changed endpoints between the 1.2 and the 1.3 netlists, the pins of the
# routed 1.2 top that move onto new logic, and that logic on the spare cells
# of the groups nearest to them. Only metal from M1 to eco_top_layer changes.
ECO_SPARE_MASTERS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
ECO_TOP_LAYER := $(shell sed -n 's/^set eco_top_layer \(M[0-9]\).*/\1/p' flow/mlse_top/config.tcl)
ECO_ROUTED_NETLIST := build/checks/mlse_top/final/netlist.v
ECO_LEFS = $(CELL_LEFS) $(mlse_top_MACRO_LEFS)

$(ECO_BUILD)/cones.json: build/mlse_top/synth.v $(ECO_BUILD)/synth.v scripts/eco_cones.py scripts/netlist.py \
  build/mlse_tile/mlse_tile.lef
	python3 scripts/eco_cones.py --released build/mlse_top/synth.v --revised $(ECO_BUILD)/synth.v --top mlse_top \
	  --lefs $(ECO_LEFS) --macros $(SRAMS) mlse_tile --libs $(SYNTH_LIBS) \
	  --tcl $(ECO_BUILD)/cones.tcl --report $@

$(ECO_BUILD)/patch.json: $(ECO_BUILD)/cones.json $(ECO_ROUTED_NETLIST) build/mlse_top/final.odb scripts/eco_spares.py \
  scripts/eco_cones.py flow/mlse_top/config.tcl
	python3 scripts/eco_spares.py patch --routed $(ECO_ROUTED_NETLIST) --revised $(ECO_BUILD)/synth.v \
	  --cones $(ECO_BUILD)/cones.json --routed-def build/mlse_top/final.def --top-layer $(ECO_TOP_LAYER) --top mlse_top \
	  --lefs $(ECO_LEFS) --macros $(SRAMS) mlse_tile --libs $(SLOW_LIBS) \
	  --verilog $(ECO_BUILD)/patch.v --report $@

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/patch.json $(ECO_MAP_SCRIPT) tools/tools.mk
	@mkdir -p $(ECO_BUILD)/mapped $(ECO_BUILD)/logs
	rm -f $(ECO_BUILD)/mapped/*.v
	for module in $$(python3 -c "import json; print(' '.join(o['module'] for o in json.load(open('$<'))['outputs']))"); do \
	  PATCH_FILE=$(ECO_BUILD)/patch.v PATCH_MODULE=$$module MAPPED_FILE=$(ECO_BUILD)/mapped/$$module.v \
	    SYNTH_LIBS="$(call library_set,SS,RVT)" SPARE_MASTERS="$(ECO_SPARE_MASTERS)" $(ECO_MAP_RUN) \
	    > $(ECO_BUILD)/logs/map_$$module.log 2>&1 || exit 1; \
	done
	python3 scripts/eco_spares.py layout --mapped $(ECO_BUILD)/mapped/*.v --report $< \
	  --spare-masters $(ECO_SPARE_MASTERS) --tcl $@

# LAYOUT
# The patch goes into the 1.2 database, the branches to lost pins are cut from
# the nets that keep their wires, the router lays the new and rerouted nets in
# a scratch design where every other net is held, and their wires are spliced
# back. The last session reads the result and writes the database, its checks
# and the timing through the patch.
ECO_LAYOUT_SCRIPTS := flow/mlse_top/spare_eco.tcl flow/eco_route.tcl flow/mlse_top/spare_eco_final.tcl \
  scripts/eco_routes.py

$(ECO_BUILD)/final.stamp: build/mlse_top/final.odb $(ECO_BUILD)/patch.tcl FORCE
	@$(STAMP) $@ build/mlse_top/final.odb $(ECO_BUILD)/patch.tcl $(ECO_LAYOUT_SCRIPTS) $(mlse_top_PLACE_VIEWS) \
	  $(mlse_top_FAST_VIEWS) constraints/mlse_top.sdc $(FLOW_COMMON) flow/mlse_top/config.tcl

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/work
	LEVEL=mlse_top BUILD_DIR=$(ECO_BUILD) START_DB=build/mlse_top/final.odb ECO_PATCH=$(ECO_BUILD)/patch.tcl \
	  ECO_WORK=$(ECO_BUILD)/work $(LAYOUT_RUN) flow/mlse_top/spare_eco.tcl > $(ECO_BUILD)/logs/spare_eco.log 2>&1
	python3 scripts/eco_routes.py cut --def-in $(ECO_BUILD)/work/patched.def --lists $(ECO_BUILD)/work/nets.txt \
	  --tech $(TECH_LEF) --def-out $(ECO_BUILD)/work/cut.def --report $(ECO_BUILD)/reports/cut.txt
	LEVEL=mlse_top BUILD_DIR=$(ECO_BUILD) MACRO_LEFS="$(mlse_top_MACRO_LEFS)" ECO_DEF=$(ECO_BUILD)/work/cut.def \
	  ECO_LISTS=$(ECO_BUILD)/work/nets.txt ECO_WORK=$(ECO_BUILD)/work $(LAYOUT_RUN) flow/eco_route.tcl \
	  > $(ECO_BUILD)/logs/eco_route.log 2>&1
	python3 scripts/eco_routes.py splice --def-in $(ECO_BUILD)/work/cut.def --routed $(ECO_BUILD)/work/routed.def \
	  --lists $(ECO_BUILD)/work/nets.txt --def-out $(ECO_BUILD)/work/spliced.def
	$(layout_env_eco) $(LAYOUT_RUN) flow/mlse_top/spare_eco_final.tcl > $(ECO_BUILD)/logs/spare_eco_final.log 2>&1
	@cat $(ECO_BUILD)/reports/patch.summary

layout_env_eco = LEVEL=mlse_top BUILD_DIR=$(ECO_BUILD) SDC_FILE=constraints/mlse_top.sdc \
  MACRO_LEFS="$(mlse_top_MACRO_LEFS)" MACRO_LIBS="$(mlse_top_MACRO_LIBS)" PLACE_VIEWS="$(mlse_top_PLACE_VIEWS)" \
  FAST_VIEWS="$(mlse_top_FAST_VIEWS)" ECO_DEF=$(ECO_BUILD)/work/spliced.def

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
.PRECIOUS: $(ECO_BUILD)/cones.json $(ECO_BUILD)/patch.json $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/final.stamp \
  $(ECO_BUILD)/final.odb
# OWN CHECKS ON THE CHANGED TOP
# The same scripts as for the released top, on the ECO's database and netlists.
# The scan chains are those of release 1.2, which the ECO leaves in place.
ECO_CHECKS := build/checks/mlse_top_eco/final

eco-check-floorplan: $(ECO_BUILD)/final.odb scripts/check_floorplan.py
	MACRO_LEFS="$(mlse_top_MACRO_LEFS)" python3 scripts/check_floorplan.py --level mlse_top --stage final \
	  --def $(ECO_BUILD)/final.def

eco-check-scan: $(call check_dir,mlse_tile)/sim.v $(ECO_CHECKS)/sim.v $(ECO_CHECKS)/netlist.v \
  $(call check_dir,mlse_tile)/netlist.v tests/scan_shift_tb.sv scripts/scan_shift.py scripts/netlist.py
	MACRO_LEFS="$(mlse_top_MACRO_LEFS)" python3 scripts/scan_shift.py prepare --level mlse_top \
	  --netlist $(ECO_CHECKS)/netlist.v --tile-netlist $(call check_dir,mlse_tile)/netlist.v \
	  --chain-file build/mlse_top/scan_chains.txt --args $(ECO_CHECKS)/scan.args
	status=0; \
	$(call simulate_gates,scan_shift_tb,$(scan_define_mlse_top) tests/scan_shift_tb.sv \
	  $(call check_dir,mlse_tile)/sim.v $(ECO_CHECKS)/sim.v,$(CELL_MODELS) $(SRAM_MODELS),$(ECO_CHECKS)/scan.args) \
	  > $(ECO_CHECKS)/scan.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py verdict --level mlse_top --args $(ECO_CHECKS)/scan.args \
	  --log $(ECO_CHECKS)/scan.log --status $$status

eco-check-gating: $(ECO_BUILD)/synth.v $(ECO_CHECKS)/netlist.v $(call check_dir,mlse_tile)/netlist.v \
  build/mlse_tile/synth.v scripts/clock_gating.py scripts/netlist.py
	MACRO_LEFS="$(mlse_top_MACRO_LEFS)" python3 scripts/clock_gating.py --label synth --top $(ECO_BUILD)/synth.v
	MACRO_LEFS="$(mlse_top_MACRO_LEFS)" python3 scripts/clock_gating.py --label final --top $(ECO_CHECKS)/netlist.v
	MACRO_LEFS="$(mlse_top_MACRO_LEFS)" python3 scripts/clock_gating.py --label "final tile, changed top" \
	  --tile $(call check_dir,mlse_tile)/netlist.v --top $(ECO_CHECKS)/netlist.v

eco-check-vt: $(ECO_BUILD)/final.odb build/mlse_tile/final.odb scripts/vt_share.py
	python3 scripts/vt_share.py --label final --top $(ECO_BUILD)/final.def
	python3 scripts/vt_share.py --label "final tile, changed top" --tile build/mlse_tile/final.def \
	  --top $(ECO_BUILD)/final.def

# Unknowns after reset on the changed top's synthesized netlist. rtl/ holds the
# changed RTL, which check-xprop-rtl runs.
eco-check-xprop: build/checks/mlse_tile/synth/sim.v build/checks/mlse_top_eco/synth/sim.v tests/xcheck_tb.sv \
  scripts/xcheck.py
	@mkdir -p $(XCHECK_DIR)
	status=0; \
	$(call simulate_gates,xcheck_tb,build/checks/mlse_tile/synth/sim.v build/checks/mlse_top_eco/synth/sim.v \
	  tests/xcheck_tb.sv,$(CELL_MODELS) $(SRAM_MODELS)) > $(XCHECK_DIR)/eco_synth.log 2>&1 || status=$$?; \
	python3 scripts/xcheck.py --label "changed synth" --log $(XCHECK_DIR)/eco_synth.log --status $$status

eco-checks: eco-check-floorplan eco-check-scan eco-check-gating eco-check-vt check-xprop-rtl eco-check-xprop

# Flat timing, the power runs and the full-load IR check read the changed top's
# sign-off run and layout.
eco-flat-timing:
	$(MAKE) flat-timing FLAT_TOP_RUN=build/signoff/mlse_top_eco FLAT_DIR=build/power_eco/flat_timing

eco-power-runs:
	$(MAKE) power-runs POWER_CONFIG_mlse_top=signoff/power/mlse_top_eco.toml POWER_DIR=build/power_eco

eco-power-ratios:
	$(MAKE) power-ratios POWER_CONFIG_mlse_top=signoff/power/mlse_top_eco.toml POWER_DIR=build/power_eco

eco-ir-full-load:
	$(MAKE) ir-full-load IR_BUILD=$(ECO_BUILD) POWER_DIR=build/power_eco IR_CONFIG=signoff/mlse_top_eco.toml

.PHONY: eco-check-floorplan eco-check-scan eco-check-gating eco-check-vt eco-check-xprop eco-checks \
  eco-flat-timing eco-power-runs eco-power-ratios eco-ir-full-load

# EQUIVALENCE
# The changed top's routed netlist against rtl/, as for the 1.2 top against its
# own RTL, with the hints of the 1.3 resynthesis.
ECO_EQUIV := build/equiv/mlse_top_eco

equiv-mlse_top_eco: $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.odb tools/equiv.mk $(EQUIV_JOB) scripts/drop_ports.py \
  scripts/write_netlist.tcl
	@mkdir -p $(ECO_EQUIV)/inputs
	$(call equiv_reference,mlse_top,$(mlse_top_BLACK_BOXES),$(call equiv_libraries,mlse_top),$(EQUIV_LEFT_OUT), \
	  $(ECO_EQUIV)/inputs/ref.v,$(mlse_top_RTL)) > $(ECO_EQUIV)/reference.log 2>&1
	DATABASE=$(ECO_BUILD)/final.odb NETLIST=$(ECO_EQUIV)/inputs/layout.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	  > $(ECO_EQUIV)/netlist.log 2>&1
	python3 scripts/drop_ports.py $(ECO_EQUIV)/inputs/layout.v --module mlse_top $(addprefix --port ,$(EQUIV_LEFT_OUT)) \
	  --out $(ECO_EQUIV)/inputs/netlist.v
	$(call equiv_hints,$(ECO_BUILD)/hints,$(ECO_EQUIV))
	$(call equiv_job,$(ECO_EQUIV),mlse_top,netlist.v,$(call equiv_libraries,mlse_top),$(mlse_top_EQUIV_CLOCKS), \
	  $(EQUIV_HELD),$(mlse_top_EQUIV_BUDGET))
	@$(call equiv_run,$(ECO_EQUIV))

# CONTINUOUS INTEGRATION
# The ECO's layout with the same routing and timing gate as the flow, and the
# changed top's gate simulation of the bench.
eco-gate: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds scripts/flow_gate.py
	python3 scripts/flow_gate.py --level mlse_top_eco --macros "$(gate_macros_mlse_top)"

.PHONY: equiv-mlse_top_eco eco-gate
