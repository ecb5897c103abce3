source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] $kit backend.tcl]

# Extraction drops the router's patches from the database in memory, so this session writes
# only the SPEF.
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$::env(SPEF_OUTPUT)
