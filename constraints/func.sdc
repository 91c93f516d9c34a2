# SPEED GRADES
# Periods and functional port budgets in ps, one row for each grade of the
# block. The environment variable SPEED_GRADE picks the row, and the released
# 1.0 GHz grade is the default. The 1.1 GHz grade keeps each budget's share
# of the period, since the partitions across every port move to the same
# grade.
set speed_grades {
  1g0 {core 1000 cfg 2000 request 450 result 400 fill_request 500 fill_data 550 axi 800}
  1g1 {core 909 cfg 1818 request 409 result 364 fill_request 455 fill_data 500 axi 727}
}
set grade [dict get $speed_grades [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : "1g0"}]]

# CLOCKS
set core_period [dict get $grade core]
set cfg_period [dict get $grade cfg]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The texel banks have a typical view only, so their delays carry twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x*]

# TEST PINS
# Synthesis and layout run with SCAN_PINS_FREE set, so that the shift paths
# between flops get hold repair; sign-off reads this file without it.
if {![info exists ::env(SCAN_PINS_FREE)]} {
  # Functional mode: no shift, and the clock gates and reset synchronizers work.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# FOOTPRINT REQUEST
set request_in [get_ports {req_valid req_dir_* req_ddx_* req_ddy_*}]
set request_budget [dict get $grade request]
set_input_delay {*}$core_edge -max $request_budget $request_in
set_input_delay {*}$core_edge -min 0 $request_in
set_output_delay {*}$core_edge -max $request_budget [get_ports req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req_ready]

# RESULT
set result_budget [dict get $grade result]
set_input_delay {*}$core_edge -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max $result_budget [get_ports {res_valid res_rgba*}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_rgba*}]

# FILL REQUEST
set fill_request_budget [dict get $grade fill_request]
set_input_delay {*}$core_edge -max $fill_request_budget [get_ports fill_req_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fill_req_ready]
set_output_delay {*}$core_edge -max $fill_request_budget [get_ports {fill_req_valid fill_req_addr*}]
set_output_delay {*}$core_edge -min 0 [get_ports {fill_req_valid fill_req_addr*}]

# FILL DATA
set fill_data_budget [dict get $grade fill_data]
set_input_delay {*}$core_edge -max $fill_data_budget [get_ports {fill_data_valid fill_data_beat*}]
set_input_delay {*}$core_edge -min 0 [get_ports {fill_data_valid fill_data_beat*}]
set_output_delay {*}$core_edge -max $fill_data_budget [get_ports fill_data_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_data_ready]

# AXI4-LITE
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set axi_budget [dict get $grade axi]
set_input_delay {*}$cfg_edge -max $axi_budget $axi_in
set_input_delay {*}$cfg_edge -min 0 $axi_in
set_output_delay {*}$cfg_edge -max $axi_budget $axi_out
set_output_delay {*}$cfg_edge -min 0 $axi_out

# SCAN
# Functional mode holds scan_en low, so no path from scan_in reaches a
# register and scan_out is constant. The ports still take the shift mode's
# delays, so that no input is left unconstrained. The flow runs with the scan
# pins free and takes only the minimum delays, so that it repairs hold on the
# shift paths at the ports without timing them at the functional period.
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]
if {![info exists ::env(SCAN_PINS_FREE)]} {
  set_input_delay {*}$core_edge -max 3000 [get_ports scan_in*]
  set_output_delay {*}$core_edge -max 3000 [get_ports scan_out*]
  # The scan inputs reach only the scan inputs of each chain's first flop,
  # whose setup check stands although scan_en holds those flops on D. The
  # shift mode times these paths at its own period; here only hold is kept.
  set_false_path -setup -from [get_ports scan_in*]
}

# RESETS
# The reset pins are asynchronous. Each is bounded by one period of its own
# clock from the pin, through the synchronizer's clear, to the port gates and
# registers, so that a falling reset closes every ready before the next edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]

# Removal at an outside pin is not timed; the synchronizer takes the release.
set_false_path -hold -from [get_ports rst_core_n]

# Bounded by one clk_cfg period, as rst_core_n is by one clk_core period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]

# Removal at an outside pin is not timed; the synchronizer takes the release.
set_false_path -hold -from [get_ports rst_cfg_n]
