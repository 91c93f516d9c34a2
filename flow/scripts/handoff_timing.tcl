# ONE CORNER
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
read_sdc $::env(VIEW_SDC)
# A load that is set after the parasitics are read is timed wrongly until they are read again.
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
write_timing_model -library_name amravati_tex_$::env(CORNER) -cell_name amravati_tex $::env(VIEW_LIB)
