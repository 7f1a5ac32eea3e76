# EQUIVALENCE WITH THE RTL
# The last netlist of each level is proved equal to its RTL. At the top the tile
# is a black box in both designs, so only the top's own logic is compared there.
include tools/equiv.mk

# The stage whose database gives the netlist.
mlse_tile_EQUIV_STAGE ?= final
mlse_top_EQUIV_STAGE ?= final

mlse_tile_EQUIV_CLOCKS := clk
mlse_top_EQUIV_CLOCKS := clk hclk
mlse_tile_EQUIV_BUDGET := 1800
mlse_top_EQUIV_BUDGET := 3600

# The scan chains are stitched in the layout and the RTL has none, so scan_en is
# held low and the chain ends on scan_out are left out of both designs.
EQUIV_HELD := scan_en=0
EQUIV_LEFT_OUT := scan_out

equiv_libraries = $(SLOW_LIBS) $($(1)_MACRO_LIBS)

# Reference, netlist and hints are written anew on each run (a few seconds), so
# that a change of the stage or of the flow's synthesis never leaves a stale input.
define equiv_inputs
@mkdir -p $(2)/inputs
$(call equiv_reference,$(1),$($(1)_BLACK_BOXES),$(call equiv_libraries,$(1)),$(EQUIV_LEFT_OUT),$(2)/inputs/ref.v,$($(1)_SYNTH_RTL)) \
  > $(2)/reference.log 2>&1
DATABASE=build/$(1)/$($(1)_EQUIV_STAGE).odb NETLIST=$(2)/inputs/layout.v $(LAYOUT_RUN) scripts/write_netlist.tcl \
  > $(2)/netlist.log 2>&1
python3 scripts/drop_ports.py $(2)/inputs/layout.v --module $(1) $(addprefix --port ,$(EQUIV_LEFT_OUT)) \
  --out $(2)/inputs/netlist.v
$(call equiv_hints,build/$(1)/hints,$(2))
endef

equiv-%: $$($$*_SYNTH_SOURCE) build/%/synth.v build/%/$$($$*_EQUIV_STAGE).odb tools/equiv.mk $(EQUIV_JOB) scripts/drop_ports.py \
  scripts/write_netlist.tcl
	$(call equiv_inputs,$*,build/equiv/$*)
	$(call equiv_job,build/equiv/$*,$*,netlist.v,$(call equiv_libraries,$*),$($*_EQUIV_CLOCKS),$(EQUIV_HELD), \
	  $($*_EQUIV_BUDGET))
	@$(call equiv_run,build/equiv/$*)

# SELF-CHECK ON A BAD NETLIST
# The AND2 before the tile's dec_valid register becomes an OR2, and the check
# must end with a difference and its trace.
EQUIV_MUTANT_DIR := build/equiv/mutant-mlse_tile

equiv-mutant: build/mlse_tile/synth.v build/mlse_tile/$(mlse_tile_EQUIV_STAGE).odb tools/equiv.mk $(EQUIV_JOB) \
  scripts/drop_ports.py scripts/swap_cell.py scripts/write_netlist.tcl
	$(call equiv_inputs,mlse_tile,$(EQUIV_MUTANT_DIR))
	python3 scripts/swap_cell.py $(EQUIV_MUTANT_DIR)/inputs/netlist.v --register '$(EQUIV_MUTANT_REGISTER)' --swap AND2:OR2 \
	  --out $(EQUIV_MUTANT_DIR)/inputs/mutant.v
	$(call equiv_job,$(EQUIV_MUTANT_DIR),mlse_tile,mutant.v,$(call equiv_libraries,mlse_tile),$(mlse_tile_EQUIV_CLOCKS), \
	  $(EQUIV_HELD),$(mlse_tile_EQUIV_BUDGET))
	@$(call equiv_run_bad,$(EQUIV_MUTANT_DIR))

equiv: equiv-mlse_tile equiv-mlse_top

.PHONY: equiv equiv-mutant
