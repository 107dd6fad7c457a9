# Synthesis of one level, with its settings from the Makefile's environment

set design $env(DESIGN)
set out $env(LEVEL_DIR)
set_thread_count $env(THREADS)

# Libraries at the slow corner; macros last, since the first sets the units
foreach lib $env(LIBS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)
foreach lef $env(LEFS) {
  read_lef $lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

# Registers as written
# The layout swaps every flip-flop for its scan twin and the sign-off
# comparison pairs registers by name, so none may be joined or dropped.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $design -include rtl/common {*}$env(RTL_FILES)
link_design $design

# Clock gates as written, found by their gated clock pin
# Each gate is instantiated by hand, and one with a constant enable would go.
set_dont_touch [get_cells -of_objects [get_pins -hierarchical */GCLK]]

read_sdc -read_dir /opt/signoff $env(FLOW_SDC)

synthesize -stages $out/synth_stages

report_results
report_results > $out/reports/synth_results.txt
report_estimate > $out/reports/synth_estimate.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
write_register_record $out/reports/synth_registers.tsv
write_netlist $out/1_synth.v
