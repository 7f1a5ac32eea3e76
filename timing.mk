# SETUP ENDPOINT CLASSES
# The finished level's setup endpoints at SS on sign-off's extraction, below
# SLACK_LIMIT ps at the core period CORE_PERIOD (the Makefile's unless given), sorted into classes by their
# registers. The reports are named by the period, and a nonzero limit adds it
# to the name (setup625.*, setup625_within30.*). SETUP_DIR and SETUP_SPEF name
# another layout of the level.
SLACK_LIMIT ?= 0

setup_stem = setup$(CORE_PERIOD)$(if $(filter 0,$(SLACK_LIMIT)),,_within$(SLACK_LIMIT))

setup-classes-%: SETUP_DIR = build/$*
setup-classes-%: SETUP_SPEF = build/signoff/$*/parasitics/SS.spef
setup-classes-%: flow/setup_classes.tcl scripts/setup_classes.py FORCE
	@mkdir -p $(SETUP_DIR)/logs $(SETUP_DIR)/reports
	$(layout_env) BUILD_DIR=$(SETUP_DIR) PLACE_VIEWS="$($*_PLACE_VIEWS)" STAGE=final SPEF_FILE=$(SETUP_SPEF) \
	  SIGNOFF_MODE=func CORE_PERIOD=$(CORE_PERIOD) SLACK_LIMIT=$(SLACK_LIMIT) \
	  OUT_FILE=$(SETUP_DIR)/reports/$(setup_stem).endpoints $(LAYOUT_RUN) flow/setup_classes.tcl \
	  > $(SETUP_DIR)/logs/$(setup_stem).log 2>&1
	@grep "^setup classes:" $(SETUP_DIR)/logs/$(setup_stem).log
	python3 scripts/setup_classes.py --level $* --csv $(SETUP_DIR)/reports/$(setup_stem).csv \
	  $(SETUP_DIR)/reports/$(setup_stem).endpoints | tee $(SETUP_DIR)/reports/$(setup_stem).classes

# STREAM PORT SLACK
# Worst setup and hold slack of each stream input class at SS and at FF, each
# corner in a session of its own, on a sign-off run's parasitics
# (PORT_SPEF_DIR) in the functional mode.
port-slack-%: PORT_SPEF_DIR = build/signoff/$*/parasitics
port-slack-%: flow/port_slack.tcl FORCE
	@mkdir -p build/$*/logs
	@for corner in slow fast; do \
	  spef=$(PORT_SPEF_DIR)/$$(case $$corner in slow) echo SS;; fast) echo FF;; esac).spef; \
	  test -f $$spef || { echo "no $$spef"; exit 1; }; \
	  $(layout_env) PLACE_VIEWS="$($*_PLACE_VIEWS)" FAST_VIEWS="$($*_FAST_VIEWS)" CORNER=$$corner SPEF_FILE=$$spef \
	    SIGNOFF_MODE=func CORE_PERIOD=$(CORE_PERIOD) $(LAYOUT_RUN) flow/port_slack.tcl \
	    > build/$*/logs/port_slack_$$corner.log 2>&1 || { tail -5 build/$*/logs/port_slack_$$corner.log; exit 1; }; \
	  test $$(grep -c "^port slack:" build/$*/logs/port_slack_$$corner.log) -eq 8 \
	    || { echo "port slack: missing lines in build/$*/logs/port_slack_$$corner.log"; exit 1; }; \
	  grep "^port slack:" build/$*/logs/port_slack_$$corner.log; \
	done
