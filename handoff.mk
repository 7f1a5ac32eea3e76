# HAND-OFF VIEWS
# Each level's views for integration, written from its final database into
# build/handoff/LEVEL. The layout sessions take four threads and run one after
# another.
HANDOFF_DIR := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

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

handoff_session = LEVEL=$(1) BUILD_DIR=build/$(1) MACRO_LEFS="$($(1)_MACRO_LEFS)" \
  MACRO_LIBS="$($(1)_MACRO_LIBS)" $(handoff_views_$(1)) THREADS=$(HANDOFF_THREADS) HANDOFF_STEP=$(2) \
  $(LAYOUT_RUN) flow/handoff.tcl
handoff_inputs = build/$(1)/final.odb flow/handoff.tcl flow/handoff_ports.tcl $(FLOW_COMMON) flow/$(1)/config.tcl

# A stem MODE_CORNER names one constraint session.
handoff_stems := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
stem_mode = $(firstword $(subst _, ,$(1)))
stem_corner = $(lastword $(subst _, ,$(1)))

define handoff_level
$(1)_HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
$(1)_HANDOFF_SDCS := $(foreach stem,$(handoff_stems),$(HANDOFF_DIR)/$(1)/$(1)_$(stem).sdc)
$(1)_HANDOFF_FILES := $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef \
  $(HANDOFF_DIR)/$(1)/reports/abstract.txt $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v \
  $$($(1)_HANDOFF_SPEFS) $$($(1)_HANDOFF_SDCS) \
  $(foreach stem,$(handoff_stems),$(HANDOFF_DIR)/$(1)/reports/sdc_$(stem).txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib)

$(HANDOFF_DIR)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/reports/abstract.txt: $(HANDOFF_DIR)/$(1)/$(1).lef build/$(1)/final.def scripts/handoff_lef.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_lef.py check $$< --def build/$(1)/final.def --strap-layers $($(1)_STRAP_LAYERS) \
	  --supply-layers $($(1)_SUPPLY_PIN_LAYERS) | tee $$@

# NETLISTS
# The netlist that equivalence reads, and one with supply pins for layout comparison.
$(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1).pg.v &: $(call handoff_inputs,$(1))
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v POWER_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).pg.v \
	  $(call handoff_session,$(1),netlist) > $(HANDOFF_DIR)/$(1)/logs/netlist.log 2>&1

# PARASITICS
$$($(1)_HANDOFF_SPEFS) &: $(call handoff_inputs,$(1)) $(handoff_view_files_$(1))
	@mkdir -p $(HANDOFF_DIR)/$(1)/logs
	SPEF_FILES="$$($(1)_HANDOFF_SPEFS)" $(call handoff_session,$(1),parasitics) \
	  > $(HANDOFF_DIR)/$(1)/logs/parasitics.log 2>&1

# CONSTRAINTS
# Sign-off's constraints are read on the final layout for each mode and corner,
# and written again with the port delays as plain numbers. The same layout is
# then timed with the plain copy, and every port must time as before.
$(HANDOFF_DIR)/$(1)/work/$(1)_%.raw.sdc $(HANDOFF_DIR)/$(1)/work/$(1)_%.arrivals \
  $(HANDOFF_DIR)/$(1)/work/$(1)_%.signoff.slacks: $(call handoff_inputs,$(1)) $$($(1)_HANDOFF_SPEFS) \
  constraints/$(1).sdc $(handoff_view_files_$(1))
	@mkdir -p $(HANDOFF_DIR)/$(1)/work $(HANDOFF_DIR)/$(1)/logs
	CORNER=$$(call stem_corner,$$*) SIGNOFF_MODE=$$(call stem_mode,$$*) SDC_FILE=constraints/$(1).sdc \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$(call stem_corner,$$*).spef RAW_SDC=$(HANDOFF_DIR)/$(1)/work/$(1)_$$*.raw.sdc \
	  ARRIVALS=$(HANDOFF_DIR)/$(1)/work/$(1)_$$*.arrivals PORT_SLACKS=$(HANDOFF_DIR)/$(1)/work/$(1)_$$*.signoff.slacks \
	  $(call handoff_session,$(1),constraints) > $(HANDOFF_DIR)/$(1)/logs/constraints_$$*.log 2>&1

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(HANDOFF_DIR)/$(1)/work/$(1)_%.raw.sdc $(HANDOFF_DIR)/$(1)/work/$(1)_%.arrivals \
  scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py --raw $$< --arrivals $(HANDOFF_DIR)/$(1)/work/$(1)_$$*.arrivals --design $(1) \
	  --mode $$(call stem_mode,$$*) --corner $$(call stem_corner,$$*) --out $$@

$(HANDOFF_DIR)/$(1)/work/$(1)_%.handoff.slacks: $(HANDOFF_DIR)/$(1)/$(1)_%.sdc $(call handoff_inputs,$(1)) \
  $$($(1)_HANDOFF_SPEFS) $(handoff_view_files_$(1))
	CORNER=$$(call stem_corner,$$*) SDC_FILE=$$< SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$(call stem_corner,$$*).spef \
	  PORT_SLACKS=$$@ $(call handoff_session,$(1),check_constraints) > $(HANDOFF_DIR)/$(1)/logs/check_$$*.log 2>&1

$(HANDOFF_DIR)/$(1)/reports/sdc_%.txt: $(HANDOFF_DIR)/$(1)/work/$(1)_%.signoff.slacks \
  $(HANDOFF_DIR)/$(1)/work/$(1)_%.handoff.slacks scripts/handoff_check.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_check.py sdc --signoff $$< --handoff $(HANDOFF_DIR)/$(1)/work/$(1)_$$*.handoff.slacks \
	  --label "$(1) $$*" | tee $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# ABSTRACTS
# The top's abstract is written anew. Its supply pins from the writer are the
# terminals at the die edge, so they are replaced by the straps on M8 and M9,
# and the obstructions are opened over every pin. The tile's is the one the
# top was built with.
$(HANDOFF_DIR)/mlse_top/mlse_top.lef: $(call handoff_inputs,mlse_top) scripts/handoff_lef.py \
  scripts/cut_pin_obstructions.py
	@mkdir -p $(HANDOFF_DIR)/mlse_top/work $(HANDOFF_DIR)/mlse_top/logs
	ABSTRACT=$@ STRAPS=$(HANDOFF_DIR)/mlse_top/work/mlse_top.straps SUPPLY_PIN_LAYERS="$(mlse_top_STRAP_LAYERS)" \
	  $(call handoff_session,mlse_top,abstract) > $(HANDOFF_DIR)/mlse_top/logs/abstract.log 2>&1
	python3 scripts/handoff_lef.py supply $@ --straps $(HANDOFF_DIR)/mlse_top/work/mlse_top.straps
	python3 scripts/handoff_lef.py open $@ --tech $(TECH_LEF)

$(HANDOFF_DIR)/mlse_tile/mlse_tile.lef: build/mlse_tile/mlse_tile.lef
	@mkdir -p $(@D)
	cp $< $@

# TIMING MODELS
$(HANDOFF_DIR)/mlse_top/mlse_top_%.lib: $(call handoff_inputs,mlse_top) $(mlse_top_HANDOFF_SPEFS) \
  constraints/mlse_top.sdc $(handoff_view_files_mlse_top)
	@mkdir -p $(HANDOFF_DIR)/mlse_top/work $(HANDOFF_DIR)/mlse_top/logs
	CORNER=$* SIGNOFF_MODE=func SDC_FILE=constraints/mlse_top.sdc SPEF=$(HANDOFF_DIR)/mlse_top/mlse_top_$*.spef \
	  MODEL_SDC=$(HANDOFF_DIR)/mlse_top/work/model_$*.sdc MODEL=$@ \
	  $(call handoff_session,mlse_top,model) > $(HANDOFF_DIR)/mlse_top/logs/model_$*.log 2>&1

$(HANDOFF_DIR)/mlse_tile/mlse_tile_%.lib: build/mlse_tile/mlse_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

handoff: $(mlse_top_HANDOFF_FILES) $(mlse_tile_HANDOFF_FILES)
	@ls -l $(HANDOFF_DIR)/mlse_top $(HANDOFF_DIR)/mlse_tile | grep -v "^d"

# MODEL CHECK
# A parent holds one instance of the top's abstract and model and reads the
# top's plain constraints of the corner, so its ports carry the top's budgets,
# drivers and loads. Each port's worst setup and hold slack must match the
# final layout of the top timed with the same constraints.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_CHECK_CORNERS := slow typical fast
HANDOFF_TOLERANCE_PS := 5
# The resets are bounded with set_max_delay -ignore_clock_latency, which a
# model cannot hold: its arcs count from the clock pin, so the reset ports come
# out optimistic by the clock insertion delay. They are printed and not judged.
HANDOFF_PORT_CLASSES := --class "resets=rst_n,hresetn" --class "input stream=in_*" --class "output stream=out_*" \
  --class "control port=h*" --class "scan=scan_*" --unjudged resets

handoff_parent = PARENT=mlse_parent BLOCK=mlse_top PARENT_NETLIST=$(HANDOFF_CHECK_DIR)/parent.v \
  ABSTRACT=$(HANDOFF_DIR)/mlse_top/mlse_top.lef MODEL=$(1) CORNER_LIBS="$(handoff_libs_$(2))" \
  MACRO_LIBS="$(SRAM_LIBS)" SDC_FILE=$(HANDOFF_DIR)/mlse_top/mlse_top_func_$(2).sdc PORT_SLACKS=$(3) \
  THREADS=$(HANDOFF_THREADS) $(LAYOUT_RUN) flow/handoff_parent.tcl
handoff_parent_inputs = $(HANDOFF_CHECK_DIR)/parent.v $(HANDOFF_DIR)/mlse_top/mlse_top.lef \
  $(HANDOFF_DIR)/mlse_top/mlse_top_func_$(1).sdc flow/handoff_parent.tcl flow/handoff_ports.tcl
handoff_compare = python3 scripts/handoff_check.py model \
  --flat $(HANDOFF_DIR)/mlse_top/work/mlse_top_func_$(1).handoff.slacks --model $(2) --label "mlse_top func $(1)" \
  --tolerance $(HANDOFF_TOLERANCE_PS) $(HANDOFF_PORT_CLASSES)

$(HANDOFF_CHECK_DIR)/parent.v: $(HANDOFF_DIR)/mlse_top/mlse_top.v scripts/handoff_parent.py
	@mkdir -p $(@D)/logs
	python3 scripts/handoff_parent.py --netlist $< --module mlse_top --parent mlse_parent --out $@

$(HANDOFF_CHECK_DIR)/budgets_%.txt: $(HANDOFF_DIR)/mlse_top/mlse_top_func_%.sdc \
  $(HANDOFF_DIR)/mlse_top/work/mlse_top_func_%.arrivals signoff/mlse_top.toml signoff/mlse_top.limits.toml \
  scripts/handoff_check.py
	@mkdir -p $(@D)
	python3 scripts/handoff_check.py budgets --config signoff/mlse_top.toml --mode func --sdc $< \
	  --arrivals $(HANDOFF_DIR)/mlse_top/work/mlse_top_func_$*.arrivals | tee $@

$(HANDOFF_CHECK_DIR)/parent_%.slacks: $(HANDOFF_DIR)/mlse_top/mlse_top_%.lib $$(call handoff_parent_inputs,$$*)
	$(call handoff_parent,$<,$*,$@) > $(HANDOFF_CHECK_DIR)/logs/parent_$*.log 2>&1

$(HANDOFF_CHECK_DIR)/model_%.txt: $(HANDOFF_CHECK_DIR)/parent_%.slacks \
  $(HANDOFF_DIR)/mlse_top/work/mlse_top_func_%.handoff.slacks scripts/handoff_check.py
	$(call handoff_compare,$*,$<) | tee $@

handoff-check: $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/budgets_$(corner).txt \
  $(HANDOFF_CHECK_DIR)/model_$(corner).txt)

# SELF-CHECK ON A BAD MODEL
# A copy of the slow model with 30 ps more on the clock arcs of out_valid must
# fail the comparison. A model written with the driving cells left in can be
# checked the same way (handoff-check-bad-driven); the layout tool writes it
# identical to the proper one, so it passes.
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad

$(HANDOFF_BAD_DIR)/skewed_slow.lib: $(HANDOFF_DIR)/mlse_top/mlse_top_slow.lib scripts/handoff_skew_arc.py
	python3 scripts/handoff_skew_arc.py $< --pin out_valid --related clk --add 30 --out $@

$(HANDOFF_BAD_DIR)/driven_slow.lib: $(call handoff_inputs,mlse_top) $(mlse_top_HANDOFF_SPEFS) \
  constraints/mlse_top.sdc $(handoff_view_files_mlse_top)
	@mkdir -p $(@D)
	HANDOFF_KEEP_DRIVERS=1 CORNER=slow SIGNOFF_MODE=func SDC_FILE=constraints/mlse_top.sdc \
	  SPEF=$(HANDOFF_DIR)/mlse_top/mlse_top_slow.spef MODEL_SDC=$(HANDOFF_BAD_DIR)/driven_slow.sdc MODEL=$@ \
	  $(call handoff_session,mlse_top,model) > $(HANDOFF_BAD_DIR)/driven_slow.log 2>&1

handoff-check-bad-%: $(HANDOFF_BAD_DIR)/%_slow.lib $(call handoff_parent_inputs,slow) \
  $(HANDOFF_DIR)/mlse_top/work/mlse_top_func_slow.handoff.slacks scripts/handoff_check.py
	$(call handoff_parent,$<,slow,$(HANDOFF_BAD_DIR)/$*.slacks) > $(HANDOFF_BAD_DIR)/parent_$*.log 2>&1
	status=0; $(call handoff_compare,slow,$(HANDOFF_BAD_DIR)/$*.slacks) > $(HANDOFF_BAD_DIR)/$*.txt || status=$$?; \
	  cat $(HANDOFF_BAD_DIR)/$*.txt; \
	  if [ $$status -eq 0 ] || ! grep -q "^MODEL CHECK FAIL" $(HANDOFF_BAD_DIR)/$*.txt; then \
	    echo "the $* model passed the model check"; exit 1; fi; \
	  echo "the $* model fails the model check, as it must"

handoff-check-bad: handoff-check-bad-skewed

# Session outputs stay for inspection.
handoff_work_kinds := raw.sdc arrivals signoff.slacks handoff.slacks
.SECONDARY: $(foreach level,$(LEVELS),$(foreach stem,$(handoff_stems),$(foreach kind,$(handoff_work_kinds), \
  $(HANDOFF_DIR)/$(level)/work/$(level)_$(stem).$(kind)))) \
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/parent_$(corner).slacks) \
  $(HANDOFF_BAD_DIR)/skewed_slow.lib $(HANDOFF_BAD_DIR)/driven_slow.lib

.NOTPARALLEL: handoff handoff-check handoff-check-bad
.PHONY: handoff handoff-check handoff-check-bad
