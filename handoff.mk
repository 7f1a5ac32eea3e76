# HAND-OFF VIEWS
# Each set of views is written from one level's final database into
# build/handoff/SET. The layout sessions take four threads and run one after
# another.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_TOP_SET := mlse_top
HANDOFF_SETS := $(HANDOFF_TOP_SET) mlse_tile
mlse_tile_DESIGN := mlse_tile
mlse_top_DESIGN := mlse_top

# The 1.60 GHz grade's sets hold constraints alone, written at 625 ps on the
# netlist, parasitics and Liberty of the level's own set. Each set is named
# after the sign-off configuration whose run it is checked against.
HANDOFF_GRADE_TOP_SET := mlse_top_1600
HANDOFF_GRADE_SETS := $(HANDOFF_GRADE_TOP_SET) mlse_tile_1600
mlse_tile_1600_DESIGN := mlse_tile
mlse_tile_1600_VIEWS := mlse_tile
mlse_top_1600_DESIGN := mlse_top
mlse_top_1600_VIEWS := mlse_top

handoff_libs_slow = $(SLOW_LIBS)
handoff_libs_typical = $(TYPICAL_LIBS)
handoff_libs_fast = $(FAST_LIBS)

# The tile's own views stand in for it at the top, one for each corner.
handoff_views_mlse_top := PLACE_VIEWS=build/mlse_tile/mlse_tile_slow.lib \
  TYPICAL_VIEWS=build/mlse_tile/mlse_tile_typical.lib FAST_VIEWS=build/mlse_tile/mlse_tile_fast.lib
handoff_view_files_mlse_top := $(foreach corner,$(HANDOFF_CORNERS),build/mlse_tile/mlse_tile_$(corner).lib)

# Supply pins: the top's M8 and M9 straps, and the tile's M5 straps beside its rails.
mlse_top_STRAP_LAYERS := M8 M9
mlse_top_SUPPLY_PIN_LAYERS := M8 M9
mlse_tile_STRAP_LAYERS := M5
mlse_tile_SUPPLY_PIN_LAYERS := M1 M2 M5

handoff_design = $($(1)_DESIGN)
# The set whose netlist, parasitics and Liberty a set reads, and its layout's build folder
handoff_views = $(or $($(1)_VIEWS),$(1))
handoff_build = build/$(call handoff_views,$(1))
handoff_session = LEVEL=$(call handoff_design,$(1)) BUILD_DIR=$(call handoff_build,$(1)) \
  MACRO_LEFS="$($(call handoff_design,$(1))_MACRO_LEFS)" MACRO_LIBS="$($(call handoff_design,$(1))_MACRO_LIBS)" \
  $(handoff_views_$(call handoff_design,$(1))) THREADS=$(HANDOFF_THREADS) HANDOFF_STEP=$(2) \
  $(LAYOUT_RUN) flow/handoff.tcl
handoff_inputs = $(call handoff_build,$(1))/final.odb flow/handoff.tcl flow/handoff_ports.tcl $(FLOW_COMMON) \
  flow/$(call handoff_design,$(1))/config.tcl

# A stem MODE_CORNER names one constraint session.
handoff_stems := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
stem_mode = $(firstword $(subst _, ,$(1)))
stem_corner = $(lastword $(subst _, ,$(1)))

# SIGN-OFF'S PARASITICS AND TIMER
# The SPEF is sign-off's own extraction, from the set's whole sign-off run in
# build/signoff/SET. The hand-off files are then timed in the open timer that
# sign-off runs, with the settings of its own timing runs, and each mode and
# corner must give sign-off's worst setup and hold slack within 1 ps. A grade's
# set is timed on the level's SPEF, which is the same layout's, against the
# grade's own run.
HANDOFF_SIGNOFF_DIR := build/signoff
HANDOFF_SPEF_TOLERANCE_PS := 1
HANDOFF_STA := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# Liberty of one corner: the kit's cells and SRAMs, and at the top the tile's hand-off views.
handoff_liberty = $(handoff_libs_$(2)) $($(call handoff_design,$(1))_MACRO_LIBS) \
  $(if $(filter mlse_top,$(call handoff_design,$(1))),$(HANDOFF_DIR)/mlse_tile/mlse_tile_$(2).lib)
handoff_liberty_files = $(HANDOFF_DIR)/$(call handoff_views,$(1))/liberty/files.tsv \
  $(if $(filter mlse_top,$(call handoff_design,$(1))), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/mlse_tile/mlse_tile_$(corner).lib))
handoff_spef = $(HANDOFF_DIR)/$(call handoff_views,$(1))/$(call handoff_design,$(1))_$(2).spef
handoff_spefs = $($(call handoff_views,$(1))_HANDOFF_SPEFS)
handoff_netlist = $(HANDOFF_DIR)/$(call handoff_views,$(1))/$(call handoff_design,$(1)).v
handoff_timer = LIBERTY_FILES="$(call handoff_liberty,$(1),$(2))" \
  LIBERTY_DIR=$(HANDOFF_DIR)/$(call handoff_views,$(1))/liberty \
  NETLIST=$(call handoff_netlist,$(1)) DESIGN=$(call handoff_design,$(1)) \
  SPEF=$(or $(5),$(call handoff_spef,$(1),$(2))) SDC_FILE=$(3) $(4)
handoff_sta = $(handoff_timer) $(HANDOFF_STA) scripts/handoff_spef_check.tcl
handoff_openroad = $(handoff_timer) LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $($(call handoff_design,$(1))_MACRO_LEFS)" \
  $(HANDOFF_OPENROAD) scripts/handoff_spef_check.tcl

define handoff_level
$(1)_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef)
$(1)_HANDOFF_FILES := $(HANDOFF_DIR)/$(1)/$(2).gds $(HANDOFF_DIR)/$(1)/$(2).lef \
  $(HANDOFF_DIR)/$(1)/reports/abstract.txt $(HANDOFF_DIR)/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(2).pg.v \
  $$($(1)_HANDOFF_SPEFS) $(HANDOFF_DIR)/$(1)/liberty/files.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)_$(corner).lib)

$(HANDOFF_DIR)/$(1)/$(2).gds: $(call handoff_build,$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/reports/abstract.txt: $(HANDOFF_DIR)/$(1)/$(2).lef $(call handoff_build,$(1))/final.def \
  scripts/handoff_lef.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_lef.py check $$< --def $(call handoff_build,$(1))/final.def \
	  --strap-layers $($(2)_STRAP_LAYERS) --supply-layers $($(2)_SUPPLY_PIN_LAYERS) | tee $$@

# NETLISTS
# The netlist that equivalence reads, and one with supply pins for layout comparison.
$(HANDOFF_DIR)/$(1)/$(2).v $(HANDOFF_DIR)/$(1)/$(2).pg.v &: $(call handoff_inputs,$(1))
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	NETLIST=$(HANDOFF_DIR)/$(1)/$(2).v POWER_NETLIST=$(HANDOFF_DIR)/$(1)/$(2).pg.v \
	  $(call handoff_session,$(1),netlist) > $(HANDOFF_DIR)/$(1)/logs/netlist.log 2>&1

# PARASITICS AND LIBERTY AS SIGN-OFF READS THEM
# Copied from sign-off's run, which must be whole and must have judged this
# very layout. Sign-off reads its own copies of the kit's sequential cells, in
# which the clock gates' clock arcs have no condition, and they go with the views.
$$($(1)_HANDOFF_SPEFS) $(HANDOFF_DIR)/$(1)/liberty/files.tsv &: $(HANDOFF_SIGNOFF_DIR)/$(1)/report.json \
  $(call handoff_build,$(1))/final.def scripts/handoff_spef_check.py
	@mkdir -p $(HANDOFF_DIR)/$(1)
	python3 scripts/handoff_spef_check.py source --run $(HANDOFF_SIGNOFF_DIR)/$(1) \
	  --def $(call handoff_build,$(1))/final.def \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef) \
	  --liberty-dir $(HANDOFF_DIR)/$(1)/liberty
endef

# CONSTRAINTS
# Sign-off's constraints are read on the hand-off netlist and parasitics for
# each mode and corner, in the tool that sign-off runs, at the set's period,
# and written again with the port delays as plain numbers. Both copies are
# timed there, and every port must time as before.
define handoff_constraints
$(1)_HANDOFF_SDCS := $(foreach stem,$(handoff_stems),$(HANDOFF_DIR)/$(1)/$(2)_$(stem).sdc)
$(1)_CONSTRAINT_FILES := $$($(1)_HANDOFF_SDCS) \
  $(foreach stem,$(handoff_stems),$(HANDOFF_DIR)/$(1)/reports/sdc_$(stem).txt) $(HANDOFF_DIR)/$(1)/reports/spef_check.txt

$(HANDOFF_DIR)/$(1)/work/$(2)_%.raw.sdc $(HANDOFF_DIR)/$(1)/work/$(2)_%.arrivals \
  $(HANDOFF_DIR)/$(1)/work/$(2)_%.signoff.slacks &: $(call handoff_netlist,$(1)) $(call handoff_spefs,$(1)) \
  constraints/$(2).sdc $(call handoff_liberty_files,$(1)) scripts/handoff_spef_check.tcl flow/handoff_ports.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/work $(HANDOFF_DIR)/$(1)/logs
	$$(call handoff_openroad,$(1),$$(call stem_corner,$$*),constraints/$(2).sdc,CORE_PERIOD=$(call config_period,$(1)) \
	  HANDOFF_STEP=constraints SIGNOFF_MODE=$$(call stem_mode,$$*) RAW_SDC=$(HANDOFF_DIR)/$(1)/work/$(2)_$$*.raw.sdc \
	  ARRIVALS=$(HANDOFF_DIR)/$(1)/work/$(2)_$$*.arrivals PORT_SLACKS=$(HANDOFF_DIR)/$(1)/work/$(2)_$$*.signoff.slacks) \
	  > $(HANDOFF_DIR)/$(1)/logs/constraints_$$*.log 2>&1

$(HANDOFF_DIR)/$(1)/$(2)_%.sdc: $(HANDOFF_DIR)/$(1)/work/$(2)_%.raw.sdc $(HANDOFF_DIR)/$(1)/work/$(2)_%.arrivals \
  scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --raw $$< --arrivals $(HANDOFF_DIR)/$(1)/work/$(2)_$$*.arrivals --design $(2) \
	  --mode $$(call stem_mode,$$*) --corner $$(call stem_corner,$$*) --out $$@

$(HANDOFF_DIR)/$(1)/work/$(2)_%.sta.slacks $(HANDOFF_DIR)/$(1)/work/$(2)_%.worst &: $(HANDOFF_DIR)/$(1)/$(2)_%.sdc \
  $(call handoff_netlist,$(1)) $(call handoff_spefs,$(1)) $(call handoff_liberty_files,$(1)) \
  scripts/handoff_spef_check.tcl flow/handoff_ports.tcl
	$$(call handoff_sta,$(1),$$(call stem_corner,$$*),$$<,HANDOFF_STEP=timing \
	  PORT_SLACKS=$(HANDOFF_DIR)/$(1)/work/$(2)_$$*.sta.slacks WORST_SLACKS=$(HANDOFF_DIR)/$(1)/work/$(2)_$$*.worst) \
	  > $(HANDOFF_DIR)/$(1)/logs/sta_$$*.log 2>&1

$(HANDOFF_DIR)/$(1)/reports/sdc_%.txt: $(HANDOFF_DIR)/$(1)/work/$(2)_%.signoff.slacks \
  $(HANDOFF_DIR)/$(1)/work/$(2)_%.sta.slacks scripts/handoff_check.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_check.py sdc --signoff $$< --handoff $(HANDOFF_DIR)/$(1)/work/$(2)_$$*.sta.slacks \
	  --label "$(1) $$*" | tee $$@

$(HANDOFF_DIR)/$(1)/reports/spef_check.txt: $(foreach stem,$(handoff_stems),$(HANDOFF_DIR)/$(1)/work/$(2)_$(stem).worst) \
  $(HANDOFF_SIGNOFF_DIR)/$(1)/report.json $(call handoff_build,$(1))/final.def scripts/handoff_spef_check.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_spef_check.py compare --run $(HANDOFF_SIGNOFF_DIR)/$(1) --label $(1) \
	  --def $(call handoff_build,$(1))/final.def --tolerance $(HANDOFF_SPEF_TOLERANCE_PS) \
	  $(foreach stem,$(handoff_stems),--worst $(stem)=$(HANDOFF_DIR)/$(1)/work/$(2)_$(stem).worst) | tee $$@
endef
$(foreach set,$(HANDOFF_SETS),$(eval $(call handoff_level,$(set),$(call handoff_design,$(set)))))
$(foreach set,$(HANDOFF_SETS) $(HANDOFF_GRADE_SETS), \
  $(eval $(call handoff_constraints,$(set),$(call handoff_design,$(set)))))

# ABSTRACTS
# The top's abstract is written anew. Its supply pins from the writer are the
# terminals at the die edge, so they are replaced by the straps on M8 and M9,
# and the obstructions are opened over every pin. The tile's is the one the
# top was built with.
define handoff_top
$(HANDOFF_DIR)/$(1)/mlse_top.lef: $(call handoff_inputs,$(1)) scripts/handoff_lef.py scripts/cut_pin_obstructions.py
	@mkdir -p $(HANDOFF_DIR)/$(1)/work $(HANDOFF_DIR)/$(1)/logs
	ABSTRACT=$$@ STRAPS=$(HANDOFF_DIR)/$(1)/work/mlse_top.straps SUPPLY_PIN_LAYERS="$(mlse_top_STRAP_LAYERS)" \
	  $(call handoff_session,$(1),abstract) > $(HANDOFF_DIR)/$(1)/logs/abstract.log 2>&1
	python3 scripts/handoff_lef.py supply $$@ --straps $(HANDOFF_DIR)/$(1)/work/mlse_top.straps
	python3 scripts/handoff_lef.py open $$@ --tech $(TECH_LEF)

# TIMING MODELS
# One model serves both grades: written at 625 ps and at 680 ps from top-63,
# the slow corner's model was the same file byte for byte.
$(HANDOFF_DIR)/$(1)/mlse_top_%.lib: $(call handoff_inputs,$(1)) $$($(1)_HANDOFF_SPEFS) constraints/mlse_top.sdc \
  $(handoff_view_files_mlse_top)
	@mkdir -p $(HANDOFF_DIR)/$(1)/work $(HANDOFF_DIR)/$(1)/logs
	CORNER=$$* SIGNOFF_MODE=func CORE_PERIOD=$(call config_period,$(1)) SDC_FILE=constraints/mlse_top.sdc \
	  SPEF=$(HANDOFF_DIR)/$(1)/mlse_top_$$*.spef MODEL_SDC=$(HANDOFF_DIR)/$(1)/work/model_$$*.sdc MODEL=$$@ \
	  $(call handoff_session,$(1),model) > $(HANDOFF_DIR)/$(1)/logs/model_$$*.log 2>&1
endef
$(eval $(call handoff_top,$(HANDOFF_TOP_SET)))

$(HANDOFF_DIR)/mlse_tile/mlse_tile.lef: build/mlse_tile/mlse_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/mlse_tile/mlse_tile_%.lib: build/mlse_tile/mlse_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

handoff: $(foreach set,$(HANDOFF_SETS),$($(set)_HANDOFF_FILES)) \
  $(foreach set,$(HANDOFF_SETS) $(HANDOFF_GRADE_SETS),$($(set)_CONSTRAINT_FILES))
	@ls -l $(foreach set,$(HANDOFF_SETS) $(HANDOFF_GRADE_SETS),$(HANDOFF_DIR)/$(set)) | grep -v "^d"

handoff-spef-check: $(foreach set,$(HANDOFF_SETS) $(HANDOFF_GRADE_SETS),$(HANDOFF_DIR)/$(set)/reports/spef_check.txt)

# SELF-CHECK ON BAD PARASITICS
# The tile's slow corner timed with a copy of sign-off's SPEF in which every
# capacitance is 10% higher, about as far as the layout tool's extraction
# stood from sign-off's, must fail the comparison. This and the bad models
# below test the checks, not a grade, so they run at 680 ps alone.
HANDOFF_SPEF_BAD_DIR := $(HANDOFF_DIR)/check/spef_bad

$(HANDOFF_SPEF_BAD_DIR)/mlse_tile_slow.spef: $(HANDOFF_DIR)/mlse_tile/mlse_tile_slow.spef scripts/handoff_spef_check.py
	@mkdir -p $(@D)
	python3 scripts/handoff_spef_check.py scale $< --factor 1.1 --out $@

$(HANDOFF_SPEF_BAD_DIR)/mlse_tile_%_slow.worst: $(HANDOFF_SPEF_BAD_DIR)/mlse_tile_slow.spef \
  $(HANDOFF_DIR)/mlse_tile/mlse_tile_%_slow.sdc $(HANDOFF_DIR)/mlse_tile/mlse_tile.v scripts/handoff_spef_check.tcl
	$(call handoff_sta,mlse_tile,slow,$(HANDOFF_DIR)/mlse_tile/mlse_tile_$*_slow.sdc,HANDOFF_STEP=timing WORST_SLACKS=$@,$<) \
	  > $(HANDOFF_SPEF_BAD_DIR)/sta_$*_slow.log 2>&1

handoff-spef-check-bad: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SPEF_BAD_DIR)/mlse_tile_$(mode)_slow.worst) \
  $(HANDOFF_SIGNOFF_DIR)/mlse_tile/report.json scripts/handoff_spef_check.py
	status=0; python3 scripts/handoff_spef_check.py compare --run $(HANDOFF_SIGNOFF_DIR)/mlse_tile \
	  --label "mlse_tile, capacitance +10%" --tolerance $(HANDOFF_SPEF_TOLERANCE_PS) --corners slow \
	  $(foreach mode,$(HANDOFF_MODES),--worst $(mode)_slow=$(HANDOFF_SPEF_BAD_DIR)/mlse_tile_$(mode)_slow.worst) \
	  > $(HANDOFF_SPEF_BAD_DIR)/spef_check.txt || status=$$?; \
	cat $(HANDOFF_SPEF_BAD_DIR)/spef_check.txt; \
	if [ $$status -eq 0 ] || ! grep -q "^SPEF CHECK FAIL" $(HANDOFF_SPEF_BAD_DIR)/spef_check.txt; then \
	  echo "the scaled parasitics passed the SPEF check"; exit 1; fi; \
	echo "the scaled parasitics fail the SPEF check, as they must"

# MODEL CHECK
# A parent holds one instance of the top's abstract and model and reads the
# top's plain constraints of the corner, so its ports carry the top's budgets,
# drivers and loads. Each port's worst setup and hold slack must match the
# final layout of the top timed with the same constraints.
HANDOFF_CHECK_CORNERS := slow typical fast
HANDOFF_TOLERANCE_PS := 5
HANDOFF_PORT_CLASSES := --class "resets=rst_n,hresetn" --class "input stream=in_*" --class "output stream=out_*" \
  --class "control port=h*" --class "scan=scan_*"
# Sign-off bounds the resets with set_max_delay -ignore_clock_latency, which a
# model cannot hold: its arcs count from the clock pin. Both sides of the check
# therefore time each reset as an input of its synchronizer's clock, with no
# outside delay, in place of the bound, so that the model's reset arcs are
# judged like the others. The hold exception stays, and the model has no hold
# arc for the resets.
HANDOFF_RESET_CLOCKS := rst_n=clk hresetn=hclk

mlse_top_CHECK_DIR := $(HANDOFF_DIR)/check
mlse_top_1600_CHECK_DIR := $(HANDOFF_DIR)/check_1600

handoff_parent = PARENT=mlse_parent BLOCK=mlse_top PARENT_NETLIST=$($(1)_CHECK_DIR)/parent.v \
  ABSTRACT=$(HANDOFF_DIR)/$(1)/mlse_top.lef MODEL=$(2) CORNER_LIBS="$(handoff_libs_$(3))" \
  MACRO_LIBS="$(SRAM_LIBS)" SDC_FILE=$($(1)_CHECK_DIR)/model_$(3).sdc PORT_SLACKS=$(4) \
  THREADS=$(HANDOFF_THREADS) $(LAYOUT_RUN) flow/handoff_parent.tcl
handoff_parent_inputs = $($(1)_CHECK_DIR)/parent.v $(HANDOFF_DIR)/$(1)/mlse_top.lef \
  $($(1)_CHECK_DIR)/model_$(2).sdc flow/handoff_parent.tcl flow/handoff_ports.tcl
handoff_compare = python3 scripts/handoff_check.py model --flat $($(1)_CHECK_DIR)/flat_$(2).slacks --model $(3) \
  --label "$(1) func $(2)" --tolerance $(HANDOFF_TOLERANCE_PS) $(HANDOFF_PORT_CLASSES)

# Each grade's plain constraints must give every port the budget, driver and
# load of the grade's own sign-off configuration.
define handoff_budgets
$($(1)_CHECK_DIR)/budgets_%.txt: $(HANDOFF_DIR)/$(1)/mlse_top_func_%.sdc $(HANDOFF_DIR)/$(1)/work/mlse_top_func_%.arrivals \
  signoff/$(1).toml signoff/$(1).limits.toml scripts/handoff_check.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_check.py budgets --config signoff/$(1).toml --mode func --sdc $$< \
	  --arrivals $(HANDOFF_DIR)/$(1)/work/mlse_top_func_$$*.arrivals | tee $$@

$(1)_BUDGET_FILES := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$($(1)_CHECK_DIR)/budgets_$(corner).txt)
endef
$(foreach set,$(HANDOFF_TOP_SET) $(HANDOFF_GRADE_TOP_SET),$(eval $(call handoff_budgets,$(set))))

# The model is compared at 680 ps alone. It is the same file at both periods
# (Timing models above), and both sides of the comparison read the same
# constraints, so the period moves both alike.
define handoff_model_check
$($(1)_CHECK_DIR)/parent.v: $(HANDOFF_DIR)/$(1)/mlse_top.v scripts/handoff_parent.py
	@mkdir -p $$(@D)/logs
	python3 scripts/handoff_parent.py --netlist $$< --module mlse_top --parent mlse_parent --out $$@

$($(1)_CHECK_DIR)/model_%.sdc: $(HANDOFF_DIR)/$(1)/mlse_top_func_%.sdc scripts/handoff_resets.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_resets.py $$< $(HANDOFF_RESET_CLOCKS) --out $$@

$($(1)_CHECK_DIR)/flat_%.slacks: $($(1)_CHECK_DIR)/model_%.sdc $(call handoff_inputs,$(1)) $$($(1)_HANDOFF_SPEFS) \
  $(handoff_view_files_mlse_top)
	@mkdir -p $$(@D)/logs
	CORNER=$$* SDC_FILE=$$< SPEF=$(HANDOFF_DIR)/$(1)/mlse_top_$$*.spef PORT_SLACKS=$$@ \
	  $(call handoff_session,$(1),check_constraints) > $$(@D)/logs/flat_$$*.log 2>&1

$($(1)_CHECK_DIR)/parent_%.slacks: $(HANDOFF_DIR)/$(1)/mlse_top_%.lib $$$$(call handoff_parent_inputs,$(1),$$$$*)
	$$(call handoff_parent,$(1),$$<,$$*,$$@) > $$(@D)/logs/parent_$$*.log 2>&1

$($(1)_CHECK_DIR)/model_%.txt: $($(1)_CHECK_DIR)/parent_%.slacks $($(1)_CHECK_DIR)/flat_%.slacks scripts/handoff_check.py
	$$(call handoff_compare,$(1),$$*,$$<) | tee $$@

$(1)_CHECK_FILES := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$($(1)_CHECK_DIR)/model_$(corner).txt)
endef
$(eval $(call handoff_model_check,$(HANDOFF_TOP_SET)))

handoff-check: $($(HANDOFF_TOP_SET)_BUDGET_FILES) $($(HANDOFF_TOP_SET)_CHECK_FILES) \
  $($(HANDOFF_GRADE_TOP_SET)_BUDGET_FILES)

# SELF-CHECK ON A BAD MODEL
# A copy of the slow model with 30 ps more on the clock arcs of out_valid must
# fail the comparison, and so must one with 30 ps more on the setup constraint
# of rst_n. A model written with the driving cells left in can be checked the
# same way (handoff-check-bad-driven); the layout tool writes it identical to
# the proper one, so it passes.
HANDOFF_BAD_DIR := $($(HANDOFF_TOP_SET)_CHECK_DIR)/bad

$(HANDOFF_BAD_DIR)/skewed_slow.lib: $(HANDOFF_DIR)/$(HANDOFF_TOP_SET)/mlse_top_slow.lib scripts/handoff_skew_arc.py
	python3 scripts/handoff_skew_arc.py $< --pin out_valid --related clk --add 30 --out $@

$(HANDOFF_BAD_DIR)/reset_slow.lib: $(HANDOFF_DIR)/$(HANDOFF_TOP_SET)/mlse_top_slow.lib scripts/handoff_skew_arc.py
	python3 scripts/handoff_skew_arc.py $< --pin rst_n --related clk --add 30 --tables rise_constraint,fall_constraint \
	  --out $@

$(HANDOFF_BAD_DIR)/driven_slow.lib: $(call handoff_inputs,$(HANDOFF_TOP_SET)) $($(HANDOFF_TOP_SET)_HANDOFF_SPEFS) \
  constraints/mlse_top.sdc $(handoff_view_files_mlse_top)
	@mkdir -p $(@D)
	HANDOFF_KEEP_DRIVERS=1 CORNER=slow SIGNOFF_MODE=func CORE_PERIOD=$(call config_period,$(HANDOFF_TOP_SET)) \
	  SDC_FILE=constraints/mlse_top.sdc SPEF=$(HANDOFF_DIR)/$(HANDOFF_TOP_SET)/mlse_top_slow.spef \
	  MODEL_SDC=$(HANDOFF_BAD_DIR)/driven_slow.sdc MODEL=$@ \
	  $(call handoff_session,$(HANDOFF_TOP_SET),model) > $(HANDOFF_BAD_DIR)/driven_slow.log 2>&1

handoff-check-bad-%: $(HANDOFF_BAD_DIR)/%_slow.lib $(call handoff_parent_inputs,$(HANDOFF_TOP_SET),slow) \
  $($(HANDOFF_TOP_SET)_CHECK_DIR)/flat_slow.slacks scripts/handoff_check.py
	$(call handoff_parent,$(HANDOFF_TOP_SET),$<,slow,$(HANDOFF_BAD_DIR)/$*.slacks) > $(HANDOFF_BAD_DIR)/parent_$*.log 2>&1
	status=0; $(call handoff_compare,$(HANDOFF_TOP_SET),slow,$(HANDOFF_BAD_DIR)/$*.slacks) > $(HANDOFF_BAD_DIR)/$*.txt \
	  || status=$$?; \
	  cat $(HANDOFF_BAD_DIR)/$*.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "^MODEL CHECK FAIL" $(HANDOFF_BAD_DIR)/$*.txt; then \
	    echo "the $* model passed the model check"; exit 1; fi; \
	  echo "the $* model fails the model check, as it must"

handoff-check-bad: handoff-check-bad-skewed handoff-check-bad-reset

# Session outputs stay for inspection.
handoff_work_kinds := raw.sdc arrivals signoff.slacks sta.slacks worst
.SECONDARY: $(foreach set,$(HANDOFF_SETS) $(HANDOFF_GRADE_SETS),$(foreach stem,$(handoff_stems), \
  $(foreach kind,$(handoff_work_kinds),$(HANDOFF_DIR)/$(set)/work/$(call handoff_design,$(set))_$(stem).$(kind)))) \
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$($(HANDOFF_TOP_SET)_CHECK_DIR)/parent_$(corner).slacks \
  $($(HANDOFF_TOP_SET)_CHECK_DIR)/flat_$(corner).slacks $($(HANDOFF_TOP_SET)_CHECK_DIR)/model_$(corner).sdc) \
  $(HANDOFF_BAD_DIR)/skewed_slow.lib $(HANDOFF_BAD_DIR)/reset_slow.lib $(HANDOFF_BAD_DIR)/driven_slow.lib \
  $(HANDOFF_SPEF_BAD_DIR)/mlse_tile_slow.spef $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SPEF_BAD_DIR)/mlse_tile_$(mode)_slow.worst)

.NOTPARALLEL: handoff handoff-check handoff-check-bad handoff-spef-check handoff-spef-check-bad
.PHONY: handoff handoff-check handoff-check-bad handoff-spef-check handoff-spef-check-bad
