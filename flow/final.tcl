source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] $kit backend.tcl]

set final $build/final
file mkdir $final

# database, DEF and netlist
# They are written before extraction, which drops the router's patches.
# The edge keep-out guides the router alone, and the route stage checks that no signal wire
# entered it. It is left out of the database, DEF and GDS. Checked against it, each west and east
# pin wire would show as an end-of-line keep-out marker at the die edge.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_db $final/frec.odb
write_def $final/frec.def

# Taps, fill and decaps have no signal pin, so the netlist leaves them out.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signal_pins]} {
        dict set physical_only [$master getName] {}
    }
}
write_verilog -remove_cells [dict keys $physical_only] $final/frec.v

# GDS
# KLayout reads the LEF paths of the technology file relative to the DEF's folder, so the file
# is generated in that folder. Otherwise the vias would be lost with only a warning.
set utilities $::env(FLOW_HOME)/util
exec python3 $utilities/generate_klayout_tech.py --template $klayout_tech --output $final/klayout.lyt \
    --lef-files $tech_lef {*}$cell_lefs --reference-dir $final --map-files {*}$layer_maps
exec klayout -zz -rd design_name=frec -rd in_def=$final/frec.def -rd in_files=[join $cell_gds] \
    -rd seal_file= -rd out_file=$final/frec.gds -rd tech_file=$final/klayout.lyt -rd layer_map= \
    -r $utilities/def2stream.py >@ stdout 2>@ stderr

# timing from extracted parasitics
set scan_en_free 0
set ::clock_tree_built 1
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $final/frec.spef
set annotate {
    foreach corner {slow fast} {
        read_spef -corner $corner $final/frec.spef
    }
}
eval $annotate
read_mode func
foreach corner {slow fast} {
    report_clock_latency -clocks clk -scenes $corner
    report_clock_skew -scenes $corner
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area
fingerprint final
