# soe_top scan shift mode (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Shift clocks
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 5 [get_clocks reg_clk]

# Transition limits
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [get_clocks {clk reg_clk}]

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

# Tester timing, 40% of the shift period each way
# Chain 31 runs on reg_clk, the other chains on clk.
set budget [expr {0.4 * $period}]
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set core_inputs [get_ports {rst_n opa_desc_valid opa_desc[*] opa_valid opa_data[*] opa_last
  opb_desc_valid opb_desc[*] opb_valid opb_data[*] opb_last res_desc_ready res_ready cmp_ready}]
set core_outputs [get_ports {opa_desc_ready opa_ready opb_desc_ready opb_ready
  res_desc_valid res_desc[*] res_valid res_data[*] res_last cmp_valid cmp_record[*]}]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[31]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[31]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$core -max $budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$core -max $budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max $budget $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max $budget $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Register port crossings
# The clocks stay asynchronous in shift. Functional paths between them are
# bounded to one shift period, and chains never cross.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
