# Tool commands, included by the Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
synthesize = taskset -c $(CPUS) $(SYNTH) $(SYNTH_SCRIPT)

# Layout
PNR := laypnr
run_layout = taskset -c $(CPUS) $(PNR) -no_init -threads $(THREADS) -exit

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)
