# eqcheck jobs: tclsh tools/eqcheck_job.tcl SYNTH_NETLIST PLACED_NETLIST EQUIV_DIR STAGES_DIR LIBERTY..
# The proof runs in two jobs: the reference of the RTL against the
# synthesized netlist, guided by the synthesis stages, and that netlist
# against the placed one. eqcheck refuses paths through links and inputs in
# its own folder, so the inputs go to EQUIV_DIR/in.
lassign $argv synth_netlist placed_netlist equiv_dir stages_dir
set libraries [lrange $argv 4 end]
file mkdir $equiv_dir/in

# The scan outputs are rewired by scan insertion, so they leave both netlists
# as they leave the reference.
proc copy_without_scan_out {source_file target_file} {
  set source [open $source_file]
  set text [read $source]
  close $source
  regsub {,\s*scan_out\)} $text ")" text
  regsub {\(\s*scan_out,} $text "(" text
  regsub {,\s*scan_out,} $text "," text
  if {![regsub {output \[7:0\] scan_out;} $text {wire [7:0] scan_out;} text]} {
    error "$source_file: no scan_out port"
  }
  set target [open $target_file w]
  puts -nonewline $target $text
  close $target
}
copy_without_scan_out $synth_netlist $equiv_dir/in/synth.v
copy_without_scan_out $placed_netlist $equiv_dir/in/placed.v

file delete -force $equiv_dir/in/stages
file copy $stages_dir $equiv_dir/in/stages

# threads (EQUIV_THREADS, else 8)
set threads 8
if {[info exists ::env(EQUIV_THREADS)]} {
  set threads $::env(EQUIV_THREADS)
}

proc write_job {file golden candidate golden_x} {
  set quoted [join [lmap library $::libraries { format '%s' $library }] ", "]
  set job [open $file w]
  puts $job "input_paths:"
  puts $job "  - \['in/$golden', 'in/reference.v.boxes'\]"
  puts $job "  - \['in/$candidate', 'in/reference.v.boxes'\]"
  puts $job "verilog_design1_top: 'amravati_tex'"
  puts $job "verilog_design2_top: 'amravati_tex'"
  puts $job "liberty_files: \[$quoted\]"
  puts $job "mode: replace"
  puts $job "golden_x: $golden_x"
  puts $job "coarse_cells: true"
  puts $job "clock: \['clk_core', 'clk_cfg'\]"
  puts $job "control_rule: off"
  puts $job "constants: {scan_en: 0}"
  puts $job "ignored_cells: \['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL'\]"
  puts $job "hints: \['in/stages'\]"
  puts $job "threads: $::threads"
  puts $job "budget_wall_s: 1200"
  puts $job "report_json: '[file rootname [file tail $file]].json'"
  close $job
}

# The reference holds x where the RTL leaves values open (reads past the end
# of an array), so an x there may take any value.
write_job $equiv_dir/job_synth.yaml reference.v synth.v dont_care
write_job $equiv_dir/job_placed.yaml synth.v placed.v free
