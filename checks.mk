# NETLIST CHECKS
include tools/sim.mk

STDCELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(foreach family,AO INVBUF OA SIMPLE,$(STDCELL_MODEL_DIR)/asap7sc7p5t_$(family)_RVT_TT_201020.v) \
  $(STDCELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS := $(foreach sram,$(SRAMS),views/$(sram).v)

# The stage whose database the netlist checks read.
mlse_tile_CHECK_STAGE ?= final
mlse_top_CHECK_STAGE ?= final
check_dir = build/checks/$(1)/$($(1)_CHECK_STAGE)

# NETLISTS
build/checks/%/netlist.v: build/%.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1

build/checks/%/synth/sim.v: build/%/synth.v scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/netlist.py --simulation-copy $< $@

build/checks/%/sim.v: build/checks/%/netlist.v scripts/netlist.py
	python3 scripts/netlist.py --simulation-copy $< $@

# SCAN SHIFT
scan_netlists_mlse_tile = $(call check_dir,mlse_tile)/sim.v
scan_netlists_mlse_top = $(call check_dir,mlse_tile)/sim.v $(call check_dir,mlse_top)/sim.v
scan_define_mlse_top = $(call simulate_define,SCAN_TOP)

check-scan-%: $$(scan_netlists_$$*) $$(call check_dir,$$*)/netlist.v $(call check_dir,mlse_tile)/netlist.v \
  tests/scan_shift_tb.sv scripts/scan_shift.py scripts/netlist.py
	MACRO_LEFS="$($*_MACRO_LEFS)" python3 scripts/scan_shift.py prepare --level $* \
	  --netlist $(call check_dir,$*)/netlist.v --tile-netlist $(call check_dir,mlse_tile)/netlist.v \
	  --chain-file build/$*/scan_chains.txt --args $(call check_dir,$*)/scan.args
	status=0; \
	$(call simulate_gates,scan_shift_tb,$(scan_define_$*) tests/scan_shift_tb.sv $(scan_netlists_$*),$(CELL_MODELS) \
	  $(SRAM_MODELS),$(call check_dir,$*)/scan.args) > $(call check_dir,$*)/scan.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py verdict --level $* --args $(call check_dir,$*)/scan.args \
	  --log $(call check_dir,$*)/scan.log --status $$status

.PRECIOUS: build/checks/%/netlist.v build/checks/%/sim.v

# UNKNOWNS AFTER RESET
# The top runs from an all-unknown start on its RTL and on the synthesized
# netlists of both levels.
XCHECK_DIR := build/checks/xcheck
xcheck_sources_rtl = $(RTL_COMMON) $(filter-out $(RTL_COMMON),$(sort $(mlse_tile_RTL) $(mlse_top_RTL)))
xcheck_sources_synth = build/checks/mlse_tile/synth/sim.v build/checks/mlse_top/synth/sim.v
xcheck_simulate_rtl = simulate
xcheck_simulate_synth = simulate_gates

check-xprop-%: $$(xcheck_sources_$$*) tests/xcheck_tb.sv scripts/xcheck.py
	@mkdir -p $(XCHECK_DIR)
	status=0; \
	$(call $(xcheck_simulate_$*),xcheck_tb,$(xcheck_sources_$*) tests/xcheck_tb.sv,$(CELL_MODELS) $(SRAM_MODELS)) \
	  > $(XCHECK_DIR)/$*.log 2>&1 || status=$$?; \
	python3 scripts/xcheck.py --label $* --log $(XCHECK_DIR)/$*.log --status $$status

check-xprop: check-xprop-rtl check-xprop-synth

# CLOCK GATING
# Each level on its synthesized and its layout netlist, and the chip as eight
# tiles and the top.
level_option_mlse_tile := --tile
level_option_mlse_top := --top

check-gating-%: build/%/synth.v $$(call check_dir,$$*)/netlist.v scripts/clock_gating.py scripts/netlist.py
	MACRO_LEFS="$($*_MACRO_LEFS)" python3 scripts/clock_gating.py --label synth $(level_option_$*) build/$*/synth.v
	MACRO_LEFS="$($*_MACRO_LEFS)" python3 scripts/clock_gating.py --label $($*_CHECK_STAGE) \
	  $(level_option_$*) $(call check_dir,$*)/netlist.v

check-gating-chip: $(foreach level,$(LEVELS),build/$(level)/synth.v $(call check_dir,$(level))/netlist.v) \
  scripts/clock_gating.py scripts/netlist.py
	MACRO_LEFS="$(mlse_top_MACRO_LEFS)" python3 scripts/clock_gating.py --label synth \
	  --tile build/mlse_tile/synth.v --top build/mlse_top/synth.v
	MACRO_LEFS="$(mlse_top_MACRO_LEFS)" python3 scripts/clock_gating.py \
	  --label "$(mlse_tile_CHECK_STAGE) tile, $(mlse_top_CHECK_STAGE) top" \
	  --tile $(call check_dir,mlse_tile)/netlist.v --top $(call check_dir,mlse_top)/netlist.v

# THRESHOLD MIX
check-vt-%: build/$$*/$$($$*_CHECK_STAGE).odb scripts/vt_share.py
	python3 scripts/vt_share.py --label $($*_CHECK_STAGE) $(level_option_$*) build/$*/$($*_CHECK_STAGE).def

check-vt-chip: $(foreach level,$(LEVELS),build/$(level)/$($(level)_CHECK_STAGE).odb) scripts/vt_share.py
	python3 scripts/vt_share.py --label "$(mlse_tile_CHECK_STAGE) tile, $(mlse_top_CHECK_STAGE) top" \
	  --tile build/mlse_tile/$(mlse_tile_CHECK_STAGE).def --top build/mlse_top/$(mlse_top_CHECK_STAGE).def

# SCRIPTS
check-scripts: tests/test_checks.py
	python3 -m pytest -q -p no:cacheprovider tests/test_checks.py

# ALL
checks: check-scripts $(foreach level,$(LEVELS),check-scan-$(level) check-gating-$(level) check-vt-$(level)) \
  check-gating-chip check-vt-chip check-xprop

.PHONY: check-scripts check-gating-chip check-vt-chip check-xprop checks
