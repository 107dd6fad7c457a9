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
export ECO_HOOKS := tools/eco_hooks.tcl

# A layout script under the run record, which fails on the checks that
# checked_stage.tcl names and stops at whatever is dropped or guessed
run_checked_layout = STAGE_SCRIPT=$(1) taskset -c $(CPUS) $(PNR) -no_init -threads $(THREADS) \
  --no-guess --run-record $(@D)/reports/$(basename $(notdir $(1))).json -exit tools/checked_stage.tcl

# Simulation and equivalence
SIM := poppy
EQUIV := eqcheck
prove_equivalence = taskset -c $(CPUS) bash tools/equivalence.sh

TOOL_VERSIONS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# Four-state simulation of a file list: $(call simulate_four_state,LIST,TOP)
simulate_four_state = taskset -c $(CPUS) $(SIM) sim -f $(1) --top $(2) --threads $(THREADS)
