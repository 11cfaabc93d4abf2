# Worst setup and hold slack and the slew and capacitance misses of a routed database in one mode at
# one corner, as signoff times it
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

# Slew and capacitance misses, counted from the report
set electrical [file join [file dirname $::env(ODB)] timing_electrical_[pid].rpt]
report_check_types -max_slew -max_capacitance -violators > $electrical
set handle [open $electrical]
set misses [regexp -all -line {\(VIOLATED\)$} [read $handle]]
close $handle
file delete $electrical
puts "timing electrical $misses"
