set kit $::env(FLOW_KIT)
set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] $kit kit.tcl]

# hierarchy of the synthesized netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $build/synth/frec.v
link_design -hier frec

set listing [open $build/modules.txt w]
foreach module_inst [[ord::get_db_block] getModInsts] {
    puts $listing "[$module_inst getHierarchicalName] [[$module_inst getMaster] getName]"
}
close $listing
