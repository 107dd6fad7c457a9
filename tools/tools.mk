# Tool commands, included by the Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = taskset -c $(CPUS) $(SYNTH) $(SYNTH_SCRIPT)

# Layout
PNR := laypnr
run_layout = taskset -c $(CPUS) $(PNR) -no_init -threads $(THREADS) -exit
run_route = taskset -c $(ROUTE_CPUS) $(PNR) -no_init -threads $(ROUTE_THREADS) -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)
