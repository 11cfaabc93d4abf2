# One round of setup and hold repair on the routed database, with the changed nets routed again
source flow/setup.tcl
read_timing_views {SS FF}
read_db $::env(ODB)
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
set ::port_hold_margin 10
read_flow_constraints
set block [ord::get_db_block]
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

# Extracted parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners. Nets that
# the repair makes or changes are estimated by the resizer until the next extraction.
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}
proc report_slack {stage} {
    foreach {corner side check} {SS -max setup FF -min hold} {
        set worst [sta::worst_slack -corner $corner $side]
        set total [sta::total_negative_slack -corner $corner $side]
        puts [format "%s: %s at %s, WNS %.1f ps, TNS %.1f ps" $stage $check $corner $worst $total]
    }
}
report_slack fix-routed

# Cells and connections before the repair
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    dict set before_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Repair
# With both corners in one session this reads about 3 ps of setup and 1 ps of hold
# better than sign-off's sessions of one corner, so the margins are 8 ps. Setup repair
# only resizes, swaps pins and clones, because rebuffering a routed net needs its global
# route, which this session does not have (RSZ-0074). scan_en is freed for hold, as in
# the earlier stages, so that shift paths are repaired too.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

# Legal placement of the new and resized cells
# Every other cell is locked meanwhile, so that the legalizer does not push routed cells
# aside. With neighbours moved, a trial sent 1,484 nets back to the router, which then
# found no access to an untouched pin (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slack fix-repaired

# Wires of the changed nets
# A net is rerouted when its pins changed or when one of its cells is new, resized or
# moved. Every other wire stays as routed.
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
        dict set changed_nets $name $net
    }
}
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "fix: [dict size $changed_nets] nets to route again"

# Routing of the changed nets
# Where the router finds no access to a pin of a net that was not changed (DRT-1231), that
# net's wire is taken up too and the route is run again.
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report_dir/fix_drc.rpt -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
        error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
        error "fix: no routed net at $pin, after $message"
    }
    odb::dbWire_destroy [[$iterm getNet] getWire]
    puts "fix: no access to $pin, its net [[$iterm getNet] getName] is routed again"
}
set handle [open $report_dir/fix_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "fix: $markers violations left by the router"

write_db $::env(OUT)
if {$markers > 0} {
    error "fix: $markers violations left by the router, see $report_dir/fix_drc.rpt"
}
