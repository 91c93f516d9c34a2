# ONE CORNER
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# The Liberty gives the session its units, which the RC settings are in.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
source $::env(RC_SETTINGS)

# EXTRACTION
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
