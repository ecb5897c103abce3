# reg_req renamed to reg_request in the hand-off constraints
set channel [open $sdc]
set text [read $channel]
close $channel
set renamed [regsub -all {\{reg_req\}} $text {{reg_request}} text]
if {!$renamed} {
    puts "Error: the case found no reg_req in $sdc"
}
set sdc $::env(HANDOFF_LOGS)/frec_${mode}_renamed.sdc
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
