source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] $kit backend.tcl]

# Extraction drops the router's patches from the database in memory, so this session writes
# only the SPEF, one file a corner.
# The IHP rules are nominal. Sign-off takes their capacitance 12% up at the slow corner and
# 12% down at the fast one, and so does this stage. ASAP7 has one set for both.
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
# adjust_rc scales the extraction as it came from the rules, not the last adjustment.
foreach {corner factor} $rc_factors {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $build/[file rootname $::env(SPEF_OUTPUT)]_$corner.spef
}
