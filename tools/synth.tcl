# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# Slow corner only. LVT comes first, so flops and the units are LVT; SLVT is
# the second choice. The macro's view is in ns and pF, so it goes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
# The texel bank is the macro that BANK_MASTER names, 256 x 64 unless set.
set bank_master fakeram_256x64
if {[info exists ::env(BANK_MASTER)]} {
  set bank_master $::env(BANK_MASTER)
}
read_liberty $lib_dir/$bank_master.lib

# DFFHQx4 has no scan twin, so every flop stays a DFFHQN that the floorplan
# swaps for an SDFH. Scan flops and clock gates are placed by hand only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*}

# DESIGN
read_rtl -top amravati_tex $rtl_files

# Registers keep their names and polarity for the equivalence check, and none
# is dropped or joined as constant or equal from reset, which the sign-off's
# register comparison cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design amravati_tex

# Clock gates stay as instantiated, also where an enable is always high.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc_file

# SPEED GRADE 1G1
# The walker, setup and accumulator units hold the block's adder, divider and
# product chains, which the released layout left 40 to 54 ps short at this
# grade's clock. Their registers' paths get 30 ps less time here, so that
# synthesis builds their carries as wider prefix networks, and the longest
# effort recovers area elsewhere. With 80 ps the cells grew 2.6% and the
# placed utilization passed the floorplan's 60%, and with 40 ps the mended
# update sequence's RTL met the clock with 16 ps to spare in 1.4% more area
# than with 30 ps, and its starting utilization passed 56%.
set effort high
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "1g1"} {
  foreach unit {u_walker u_setup u_accum} {
    set_path_margin 30 -to [get_cells $unit.*]
  }
  set effort max
}

# SYNTHESIS
synthesize -effort $effort -stages $out_dir/stages

write_netlist $out_dir/amravati_tex.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
