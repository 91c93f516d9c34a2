# CLOCKS
# Both clock ports run at the shift rate in this mode.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_cfg -period 10000 -waveform {0 5000} [get_ports clk_cfg]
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
# Shift mode: every flop takes its scan input, clock gates are open and the
# synchronized resets are held released.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set cfg_edge [at_mean_arrival clk_cfg]

# FOOTPRINT REQUEST
set request_in [get_ports {req_valid req_dir_* req_ddx_* req_ddy_*}]
set_input_delay {*}$core_edge -max 450 $request_in
set_input_delay {*}$core_edge -min 0 $request_in
set_output_delay {*}$core_edge -max 450 [get_ports req_ready]
set_output_delay {*}$core_edge -min 0 [get_ports req_ready]

# RESULT
set_input_delay {*}$core_edge -max 400 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 400 [get_ports {res_valid res_rgba*}]
set_output_delay {*}$core_edge -min 0 [get_ports {res_valid res_rgba*}]

# FILL REQUEST
set_input_delay {*}$core_edge -max 500 [get_ports fill_req_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fill_req_ready]
set_output_delay {*}$core_edge -max 500 [get_ports {fill_req_valid fill_req_addr*}]
set_output_delay {*}$core_edge -min 0 [get_ports {fill_req_valid fill_req_addr*}]

# FILL DATA
set_input_delay {*}$core_edge -max 550 [get_ports {fill_data_valid fill_data_beat*}]
set_input_delay {*}$core_edge -min 0 [get_ports {fill_data_valid fill_data_beat*}]
set_output_delay {*}$core_edge -max 550 [get_ports fill_data_ready]
set_output_delay {*}$core_edge -min 0 [get_ports fill_data_ready]

# AXI4-LITE
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$cfg_edge -max 800 $axi_in
set_input_delay {*}$cfg_edge -min 0 $axi_in
set_output_delay {*}$cfg_edge -max 800 $axi_out
set_output_delay {*}$cfg_edge -min 0 $axi_out

# SCAN
set_input_delay {*}$core_edge -max 3000 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# RESETS
# The reset pins are asynchronous. Each is bounded by one shift period from
# the pin to the synchronizer's clear, as in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n]

# Removal at an outside pin is not timed; the synchronizer takes the release.
set_false_path -hold -from [get_ports rst_core_n]

# Bounded by one shift period, as rst_core_n.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_cfg_n]

# Removal at an outside pin is not timed; the synchronizer takes the release.
set_false_path -hold -from [get_ports rst_cfg_n]
