# soe_top constraints for synthesis and layout (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Core clock
set period 1176
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Register port clock
set reg_period 5000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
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

# Port drive and load
# The top's timing views are written without drivers, because a driver on
# the clock port would be counted into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Operand and result streams, south edge
set core [at_mean_arrival clk]
set stream_inputs [get_ports {opa_desc_valid opa_desc[*] opa_valid opa_data[*] opa_last
  opb_desc_valid opb_desc[*] opb_valid opb_data[*] opb_last res_desc_ready res_ready}]
set stream_outputs [get_ports {opa_desc_ready opa_ready opb_desc_ready opb_ready
  res_desc_valid res_desc[*] res_valid res_data[*] res_last}]
set_input_delay {*}$core -max 765 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 765 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Completion records, west edge
set_input_delay {*}$core -max 530 [get_ports cmp_ready]
set_input_delay {*}$core -min 0 [get_ports cmp_ready]
set_output_delay {*}$core -max 530 [get_ports {cmp_valid cmp_record[*]}]
set_output_delay {*}$core -min 0 [get_ports {cmp_valid cmp_record[*]}]

# Register port, west edge
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2250 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2250 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Test ports
# scan_en and test_mode are left free here so that shift paths get hold
# repair. They are static in function and run at 10 ns in shift. The
# functional mode times the scan ports at these budgets in one period, so
# the layout does too. They hold still in function, so 10% of the period is
# left outside, and the wires up to the top row of lanes get the rest.
set test_budget [expr {0.1 * $period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $test_budget [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
# Chain 31 runs on reg_clk
set register_test_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$register -max $register_test_budget [get_ports {scan_in[31]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$register -max $register_test_budget [get_ports {scan_out[31]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[31]}]

# Asynchronous resets
# rst_n and reg_rst_n clear their synchronizers at once and, in test mode,
# reach the registers straight. Their release is bounded to one core period.
# In shift mode the tester drives them against the clocks, which checks
# removal at the synchronizers, so their early side is timed here as there.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]

# Register port crossings
# Request, acknowledge and the resets pass two-flop synchronizers, and the
# address and data they qualify are held stable meanwhile. Each crossing is
# bounded to one core period so that no bit arrives a cycle behind its
# synchronized qualifier. Hold does not apply between asynchronous clocks.
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
