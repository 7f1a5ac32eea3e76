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
