# PREREQUISITES
# Every program, Python module and kit folder that signoff, ci, handoff and
# flow reach, checked before any of them starts. Programs that the sign-off command starts
# itself are not listed.
PREREQUISITE_PROGRAMS = bash make mkdir cp rm cat ls sed grep tail tee tr realpath python3 \
  signoff openroad sta $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# The GDS merge alone runs under PYTHON_EXE, for its KLayout module. Every
# other script, the model and the tests run under python3.
PYTHON3_SOURCES = $(filter-out scripts/merge_gds.py,$(wildcard scripts/*.py)) $(wildcard model/*.py tests/*.py)
PYTHON_EXE_SOURCES := scripts/merge_gds.py

# The hand-off rules use grouped targets (&:), which came with make 4.3.
prerequisites: scripts/prerequisites.py
	@$(if $(filter grouped-target,$(.FEATURES)),,echo "make $(MAKE_VERSION) has no grouped targets"; \
	  echo "PREREQUISITES FAIL"; exit 1)
	@command -v python3 >/dev/null || { echo "missing program: python3"; echo "PREREQUISITES FAIL"; exit 1; }
	@python3 scripts/prerequisites.py --programs $(PREREQUISITE_PROGRAMS) --folders $(PLATFORM_DIR) \
	  --python python3=python3 pytest $(PYTHON3_SOURCES) --python "PYTHON_EXE=$(PYTHON_EXE)" $(PYTHON_EXE_SOURCES)

.PHONY: prerequisites
