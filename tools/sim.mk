# SIMULATION
# Poppy compiles and runs in one call, in four states, and exits 1 on $error or
# $fatal. Netlists run on the kit's cell models with their timing left out.
SIM_THREADS := 3

# $(call simulate,TOP,SOURCES,LIBRARIES,OPTIONS FILE)
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) --seed 1 --top $(1) $(addprefix -v ,$(3)) \
  $(if $(4),-f $(4)) $(2)
simulate_gates = $(call simulate,$(1),$(2),$(3),$(4)) -nospecify
simulate_define = +define+$(1)
