# One corner's input port paths, setup and hold, as the read-in check times
# them: VIEW=model links the one-instance top on the abstract and timing
# model, VIEW=flat times the routed netlist with its SPEF. With RAMP_PS set,
# the flat view drives each port with an ideal ramp of that slew in place of
# the driving cell, which is how the model writer times the block from a pin (give it
# the constraints without their driving cells), and
# RAMP_CLOCK_PS does the same at the clock port.
set corner $::env(CORNER)
set view $::env(VIEW)
set ports $::env(TRACE_PORTS)

# READ
foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
if {$view eq "model"} {
  foreach lef $::env(KIT_LEFS) {
    read_lef $lef
  }
  read_lef $::env(VIEW_LEF)
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design handoff_top
  read_sdc $::env(VIEW_SDC)
} else {
  read_verilog $::env(VIEW_NETLIST)
  link_design amravati_tex
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
}

# PORT FIGURES
# Zero delay outside and no uncertainty, as the read-in check measures.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
foreach port $ports {
  set_input_delay 0 -clock clk_core [get_ports $port]
  if {[info exists ::env(RAMP_PS)]} {
    set_input_transition $::env(RAMP_PS) [get_ports $port]
  }
}
if {[info exists ::env(RAMP_CLOCK_PS)]} {
  set_input_transition $::env(RAMP_CLOCK_PS) [get_ports clk_core]
}
if {$view ne "model"} {
  read_spef $::env(VIEW_SPEF)
}

foreach port $ports {
  puts "TRACE $view $corner $port"
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2
  report_checks -from [get_ports $port] -path_delay min -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2
  if {$view ne "model"} {
    report_net -digits 2 $port
  }
}
