# One round of setup and hold repair on the routed database, which is then routed again
source flow/setup.tcl
read_timing_views {SS FF}
read_db $::env(ODB)
set_flow_parasitics
set_flow_dont_use

# Extracted parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners. Nets that
# the repair makes or changes are estimated by the resizer until the next extraction.
# The SPEF is read ahead of the constraints, because the port budgets count from the
# register that is nearest the mean clock arrival when the SDC is read. Read after it,
# that register was chosen with no parasitics, and in run release-1.1c this session read
# round 2's port paths 5.3 ps better at SS than the session of one corner did.
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}

# Constraints
set ::clock_tree_built 1
set ::port_hold_margin 10
read_flow_constraints
set block [ord::get_db_block]
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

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

# Global route of the whole design
# Every signal wire is taken up and the design is routed again after the repair, first
# globally with the global route stage's capacities. A route of the changed nets alone
# stalled against the wires around them (829 markers after 64 iterations, in a trial),
# and a repair without the global route could only resize, since rebuffering a routed net
# needs its global route (RSZ-0074).
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
global_route

# Parasitics of the repair
# Nets that the repair leaves alone keep their extracted parasitics, and those that it
# changes are estimated on the global route. Without the estimate the resizer timed every
# net that it made or changed on wire load models (EST-0027), that is with no wire at all:
# in a trial on the release-1.1 routed database, the electrical repair then left six SE
# pins at 328 ps after routing, against 320 ps. With it, its own estimate of the worst SE
# pin (260 ps) was what it was aiming for. The SPEF is read again after the estimate, which
# leaves slack as extracted (-24.6 ps at SS in that trial, before and after).
estimate_parasitics -global_routing
foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
}

# Repair
# With both corners in one session, the port budgets of both count from the one register
# nearest the mean at SS and FF together, where sign-off's sessions of one corner each
# take their own. On the three routed databases of run release-1.1c this session read
# setup at SS between 0 and 1.1 ps worse than the session of one corner. The repair is
# asked for more than the rounds need, since the nets that it changes carry only an
# estimate. scan_en is freed for hold, as in the earlier stages, so that shift paths are
# repaired too, and for the electrical repair, which passes over a net that case analysis
# holds. The 80 clock gate copies joined the scan enable tree, and in run release-1.1
# 77 of their SE pins saw up to 469 ps of slew at SS against the cell's 320 ps,
# where the placement estimate had read 222 ps. Without a margin, one round of this
# repair left 14 pins up to 19 ps over, so it aims 20% under the slew limit.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

# Legal placement of the new and resized cells
# Every other cell is locked meanwhile, so that the legalizer does not push placed cells
# aside and the placement stays as timed. In a trial without the lock, 1,484 nets changed.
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
global_route -end_incremental
report_slack fix-repaired

# Wires of the changed nets
# A net has changed when its pins changed or when one of its cells is new, resized or
# moved.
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
puts "fix: [dict size $changed_nets] nets changed"

# Detailed route
detailed_route -output_drc $report_dir/fix_drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $report_dir/fix_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "fix: $markers violations left by the router"

write_db $::env(OUT)
if {$markers > 0} {
    error "fix: $markers violations left by the router, see $report_dir/fix_drc.rpt"
}
