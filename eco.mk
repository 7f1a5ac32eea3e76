# FUNCTIONAL ECO OF THE TOP
# Release 1.1 changes the control port's decode. The frozen RTL and bench stay
# as released; the patches in eco/ are applied to a copy, the copy is
# synthesized with the release's settings, and the changed cones are brought
# into the released top's routed database.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE := build/eco/source
ECO_BUILD := build/mlse_top_eco

# PATCHED COPY
# The copy is made again whenever a source file or a patch changes, and each
# patch must apply cleanly.
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv))

$(ECO_SOURCE).stamp: FORCE
	@$(STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES)

$(ECO_SOURCE)/copied: $(ECO_SOURCE).stamp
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
# The same settings as the released top, on the patched RTL.
mlse_top_eco_RTL = $(patsubst %,$(ECO_SOURCE)/%,$(mlse_top_RTL))

$(ECO_BUILD)/synth.stamp: $(ECO_SOURCE)/copied FORCE
	@$(STAMP) $@ THREADS=$(THREADS) "DONT_USE=$(DONT_USE_CELLS)" "UNGATED=$(mlse_top_UNGATED_REGISTERS)" \
	  $(mlse_top_eco_RTL) $(mlse_top_MACRO_LIBS) constraints/mlse_top.sdc $(SYNTH_SCRIPT) tools/tools.mk

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	@mkdir -p $(ECO_BUILD)/logs
	DESIGN=mlse_top OUT_DIR=$(ECO_BUILD) RTL_FILES="$(mlse_top_eco_RTL)" SDC_FILE=constraints/mlse_top.sdc \
	  BLACK_BOXES="$(mlse_top_BLACK_BOXES)" UNGATED_REGISTERS="$(mlse_top_UNGATED_REGISTERS)" \
	  MACRO_LIBS="$(mlse_top_MACRO_LIBS)" MACRO_LEFS="$(mlse_top_MACRO_LEFS:build/%=)" \
	  $(SYNTH_RUN) > $(ECO_BUILD)/logs/synth.log 2>&1
	@grep -E "^(cells|registers|area) " $(ECO_BUILD)/synth.results

eco-synth: $(ECO_BUILD)/synth.v

.PHONY: eco-source eco-synth
.PRECIOUS: $(ECO_SOURCE).stamp $(ECO_SOURCE)/copied $(ECO_BUILD)/synth.stamp $(ECO_BUILD)/synth.v

# CHANGED CONES
# The registers and clock gates whose next state differs between the released
# and the revised netlist, with the revised cones that feed them.
ECO_LIBERTY = $(SYNTH_LIBS)

$(ECO_BUILD)/patch.tcl: build/mlse_top/synth.v $(ECO_BUILD)/synth.v scripts/eco_cones.py scripts/netlist.py \
  build/mlse_tile/mlse_tile.lef
	python3 scripts/eco_cones.py --released build/mlse_top/synth.v --revised $(ECO_BUILD)/synth.v --top mlse_top \
	  --lefs $(CELL_LEFS) $(mlse_top_MACRO_LEFS) --macros $(SRAMS) mlse_tile --libs $(ECO_LIBERTY) \
	  --tcl $@ --report $(ECO_BUILD)/patch.json

# LAYOUT ECO
# From the released top's finished database: the new cones are placed beside
# the control port's logic with every other cell locked, and only the nets
# whose pins changed are routed again.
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

# OWN CHECKS ON THE CHANGED TOP
# The same scripts as for the released top, on the ECO's database and netlists.
# The scan chains are those of release 1.0, which the ECO leaves in place.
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

# Unknowns after reset, on the patched RTL and on the changed top's synthesized netlist.
eco_xcheck_rtl = $(patsubst %,$(ECO_SOURCE)/%,$(xcheck_sources_rtl))
eco_xcheck_synth = build/checks/mlse_tile/synth/sim.v build/checks/mlse_top_eco/synth/sim.v

eco-check-xprop: $(ECO_SOURCE)/copied build/checks/mlse_tile/synth/sim.v build/checks/mlse_top_eco/synth/sim.v \
  tests/xcheck_tb.sv scripts/xcheck.py
	@mkdir -p $(XCHECK_DIR)
	status=0; \
	$(call simulate,xcheck_tb,$(eco_xcheck_rtl) tests/xcheck_tb.sv,$(CELL_MODELS) $(SRAM_MODELS)) \
	  > $(XCHECK_DIR)/eco_rtl.log 2>&1 || status=$$?; \
	python3 scripts/xcheck.py --label "changed rtl" --log $(XCHECK_DIR)/eco_rtl.log --status $$status
	status=0; \
	$(call simulate_gates,xcheck_tb,$(eco_xcheck_synth) tests/xcheck_tb.sv,$(CELL_MODELS) $(SRAM_MODELS)) \
	  > $(XCHECK_DIR)/eco_synth.log 2>&1 || status=$$?; \
	python3 scripts/xcheck.py --label "changed synth" --log $(XCHECK_DIR)/eco_synth.log --status $$status

eco-checks: eco-check-floorplan eco-check-scan eco-check-gating eco-check-vt eco-check-xprop

# Flat timing and the power runs read the changed top's sign-off run.
eco-flat-timing:
	$(MAKE) flat-timing FLAT_TOP_RUN=build/signoff/mlse_top_eco FLAT_DIR=build/power_eco/flat_timing

eco-power-runs:
	$(MAKE) power-runs POWER_CONFIG_mlse_top=signoff/power/mlse_top_eco.toml POWER_DIR=build/power_eco

eco-power-ratios:
	$(MAKE) power-ratios POWER_CONFIG_mlse_top=signoff/power/mlse_top_eco.toml POWER_DIR=build/power_eco

.PHONY: eco-check-floorplan eco-check-scan eco-check-gating eco-check-vt eco-check-xprop eco-checks \
  eco-flat-timing eco-power-runs eco-power-ratios

# EQUIVALENCE
# The changed top's routed netlist against the patched RTL, as for the released top.
ECO_EQUIV := build/equiv/mlse_top_eco

equiv-mlse_top_eco: $(ECO_BUILD)/synth.v $(ECO_BUILD)/final.odb tools/equiv.mk $(EQUIV_JOB) scripts/drop_ports.py \
  scripts/write_netlist.tcl
	@mkdir -p $(ECO_EQUIV)/inputs
	$(call equiv_reference,mlse_top,$(mlse_top_BLACK_BOXES),$(call equiv_libraries,mlse_top),$(EQUIV_LEFT_OUT), \
	  $(ECO_EQUIV)/inputs/ref.v,$(mlse_top_eco_RTL)) > $(ECO_EQUIV)/reference.log 2>&1
	DATABASE=$(ECO_BUILD)/final.odb NETLIST=$(ECO_EQUIV)/inputs/layout.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
	  > $(ECO_EQUIV)/netlist.log 2>&1
	python3 scripts/drop_ports.py $(ECO_EQUIV)/inputs/layout.v --module mlse_top $(addprefix --port ,$(EQUIV_LEFT_OUT)) \
	  --out $(ECO_EQUIV)/inputs/netlist.v
	$(call equiv_hints,$(ECO_BUILD)/hints,$(ECO_EQUIV))
	$(call equiv_job,$(ECO_EQUIV),mlse_top,netlist.v,$(call equiv_libraries,mlse_top),$(mlse_top_EQUIV_CLOCKS), \
	  $(EQUIV_HELD),$(mlse_top_EQUIV_BUDGET))
	@$(call equiv_run,$(ECO_EQUIV))

# CONTINUOUS INTEGRATION
# The ECO configuration's lock, design and bench groups on the patched copy, and
# the ECO's layout stage with the same routing and timing gate as the flow.
eco-bench: $(ECO_SOURCE)/copied
	signoff run signoff/mlse_top_eco.toml --only lock,design,bench --out build/ci/signoff_mlse_top_eco -j $(THREADS)

eco-gate: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds scripts/flow_gate.py
	python3 scripts/flow_gate.py --level mlse_top_eco --macros "$(gate_macros_mlse_top)"

.PHONY: equiv-mlse_top_eco eco-bench eco-gate
