# Worst enable path of every clock gate at one corner, on a routed database with its SPEF
source flow/setup.tcl
read_timing_views [list $::env(CORNER)]
read_db $::env(ODB)
set ::clock_tree_built 1
read_flow_constraints

# Before routing, the wires are estimated from the placement
if {$::env(SPEF) eq "placement"} {
    set_flow_parasitics
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
}

# Registers behind a gate, through the buffers of its subtree
proc gated_registers {gate} {
    set nets [list [[[sta::sta_to_db_inst [get_cells $gate]] findITerm GCLK] getNet]]
    set count 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                incr count
            }
        }
    }
    return $count
}

set report $::env(OUT)
close [open $report w]
set gates [lmap cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {get_full_name $cell}]
foreach gate [lsort $gates] {
    set registers [gated_registers $gate]
    set handle [open $report a]
    puts $handle "gate $gate [get_property [get_cells $gate] ref_name] $registers"
    close $handle
    report_checks -to [get_pins $gate/ENA] -path_delay max -digits 1 -format full_clock_expanded >> $report
}
