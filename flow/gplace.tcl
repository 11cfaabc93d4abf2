# Global placement, with the constraint, macro and supply checks that stop the flow
source flow/setup.tcl
read_timing_views {SS FF}
read_db $::env(OUT_DIR)/pdn.odb
set_flow_parasitics
set_flow_dont_use

# Constraints
# An endpoint, port or register left unconstrained stops the flow.
read_flow_constraints
set messages [capture_messages {check_setup -verbose}]
if {[string trim $messages] ne ""} {
    error "constraints: check_setup is not clean"
}

# Macros
# Every SRAM is fixed inside the core, upright (R0 or MY), on the manufacturing grid,
# and clear of the others.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name is [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "supply: $net grid is not connected"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# Unloaded inputs
# The placer's timer gives a net that drives no pin the slack of its port's input delay
# alone (-833.5 ps on scan_in[15]), and then weights the real paths by that worst slack.
# The unread AHB inputs and the scan inputs, which are stitched after placement, lose
# their input delays in this session only.
set floating {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
        lappend floating [$bterm getName]
    }
}
foreach clock {clk hclk} {
    unset_input_delay -clock [get_clocks $clock] [get_ports $floating]
}
puts "gplace: input delays removed from [llength $floating] unloaded inputs"

# Placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Placer and STA agreement
# The placer's last worst slack (GPL-0106) is printed above. STA's, on the same
# estimated parasitics, follows for comparison.
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1

write_db $::env(OUT_DIR)/gplace.odb
