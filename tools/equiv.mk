# EQUIVALENCE
# gatesyn writes the reference from the RTL, and eqcheck proves a netlist against
# it under mode replace, guided by the hints that synthesis wrote beside its netlist.
EQUIV_THREADS := 3
EQUIV_JOB := tools/equiv_job.yaml

# REFERENCE
# $(1) top, $(2) black boxes, $(3) libraries, $(4) outputs left out, $(5) file, $(6) sources.
# The macros' Liberty comes last, as in synthesis.
equiv_reference = gatesyn ref --top $(1) $(addprefix --blackbox ,$(2)) $(addprefix --lib ,$(3)) \
  $(addprefix --remove-port ,$(4)) --findings $(5).findings -o $(5) $(6)

# JOB
# $(1) folder, $(2) top, $(3) netlist in inputs/, $(4) libraries, $(5) clocks,
# $(6) held inputs as name=value, $(7) wall budget in seconds.
# With more than one clock the control rule is off, so glitches and clock
# crossings stay unchecked here.
equiv_job = sed -e 's|@TOP@|$(2)|' -e 's|@NETLIST@|$(3)|' \
  -e "s|@LIBERTY@|$(call equiv_list,$(4))|" -e "s|@CLOCKS@|$(call equiv_list,$(foreach clock,$(5),'$(clock)'))|" \
  -e 's|@CONTROL_RULE@|$(if $(word 2,$(5)),off,on)|' \
  -e 's|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(6)))|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(strip $(7))|' $(EQUIV_JOB) > $(1)/job.yaml
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_comma := ,

# The hints are linked, not copied: eqcheck refuses a path through a symbolic
# link, and its inputs must lie one folder below where it runs.
equiv_hints = test -f $(1)/hints.lec || { echo "$(1) holds no hints.lec"; exit 1; }; \
  rm -rf $(2)/inputs/hints && cp -al $$(realpath $(1)) $(2)/inputs/hints

# RUN
# Exit 0 is a proof. 1 is a difference, with its trace in difference.vcd; 2 is no
# answer within the budget and fails as well.
equiv_search = rm -f $(1)/report.json $(1)/difference.vcd; status=0; \
  (cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml) > $(1)/run.log 2>&1 || status=$$?; \
  grep -h 'Verdict:' $(1)/run.log | sed 's/.*Verdict: /$(notdir $(1)): /' || echo "$(notdir $(1)): no verdict in $(1)/run.log";
equiv_run = $(call equiv_search,$(1)) exit $$status

# A netlist with one gate changed must end with exit 1 and a trace. The gate is
# the one before the tile's dec_valid register, by the name synthesis gives it.
EQUIV_MUTANT_REGISTER := dec_valid$$_SDFF_PP0_
equiv_run_bad = $(call equiv_search,$(1)) test $$status -eq 1 && test -s $(1)/difference.vcd
