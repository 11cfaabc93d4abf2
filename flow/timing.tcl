# Worst setup and hold slack of a routed database in one mode at one corner, as signoff times it
source flow/setup.tcl
read_timing_views [list $::env(CORNER)]
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_flow_constraints

puts [format "timing setup %.2f %.2f hold %.2f %.2f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
if {[info exists ::env(PATHS)]} {
    report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $::env(PATHS)_setup.rpt
    report_checks -path_delay min -digits 1 -fields {slew cap fanout} > $::env(PATHS)_hold.rpt
}
