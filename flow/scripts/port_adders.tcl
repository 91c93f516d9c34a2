# The 32 KB derivative's floorplan hook: the scan swap, then the full adders
# between the input ports and their first registers taken apart.
source [file join [file dirname [info script]] scan_swap.tcl]

# FULL ADDERS ON INPUT PATHS
# The kit's full adder gives its SN output timing arcs from its CON output.
# Flat timing follows them, but the model writer drops arcs that start at an
# output, so an input whose worst path runs through one reads setup that
# much optimistic in the block's model (fill_req_ready, 6.9 ps at SS). Each
# full adder in the cone of an input port, up to the registers, becomes a
# majority gate and an inverter for CON and two XOR gates for SN, whose arcs
# all start at inputs.
set block [ord::get_db_block]
set db [ord::get_db]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set adders {}
set seen {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      if {[string match FAx1_* [$master getName]]} {
        lappend adders $inst
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

proc port_adder_cell {kind vt} {
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    utl::error FLW 95 "no cell ${kind}_ASAP7_75t_$vt for the full adders on input paths"
  }
  return $master
}

set index 0
foreach adder $adders {
  regexp {_ASAP7_75t_(\w+)$} [[$adder getMaster] getName] -> vt
  set a [[$adder findITerm A] getNet]
  set b [[$adder findITerm B] getNet]
  set carry_in [[$adder findITerm CI] getNet]
  set carry_out [[$adder findITerm CON] getNet]
  set sum [[$adder findITerm SN] getNet]
  utl::info FLW 96 "[$adder getName]: full adder on an input path taken apart"
  odb::dbInst_destroy $adder

  if {$carry_out ne "NULL"} {
    set majority [odb::dbInst_create $block [port_adder_cell MAJx2 $vt] port_adder_${index}_majority]
    set carry [odb::dbNet_create $block port_adder_${index}_carry]
    [$majority findITerm A] connect $a
    [$majority findITerm B] connect $b
    [$majority findITerm C] connect $carry_in
    [$majority findITerm Y] connect $carry
    set inverter [odb::dbInst_create $block [port_adder_cell INVx1 $vt] port_adder_${index}_inverter]
    [$inverter findITerm A] connect $carry
    [$inverter findITerm Y] connect $carry_out
  }
  if {$sum ne "NULL"} {
    set first [odb::dbInst_create $block [port_adder_cell XOR2x1 $vt] port_adder_${index}_xor]
    set half [odb::dbNet_create $block port_adder_${index}_half]
    [$first findITerm A] connect $a
    [$first findITerm B] connect $b
    [$first findITerm Y] connect $half
    set second [odb::dbInst_create $block [port_adder_cell XNOR2x1 $vt] port_adder_${index}_xnor]
    [$second findITerm A] connect $half
    [$second findITerm B] connect $carry_in
    [$second findITerm Y] connect $sum
  }
  incr index
}
utl::info FLW 97 "$index full adders on input paths taken apart"
