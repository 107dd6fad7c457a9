# soe_lane scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Shift clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM model has a typical view only, so its arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Scan on
# The shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Ports, 60% of the shift period outside each way
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set data_inputs [get_ports {rst_n lane_id* fwd_in_* ret_in_* scan_in*}]
set data_outputs [get_ports {rst_out_n fwd_out_* ret_out_* scan_out*}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

