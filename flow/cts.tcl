# Clock trees for clk and hclk, then setup repair at SS and hold repair at FF
source flow/setup.tcl
read_timing_views {SS FF}
read_db $::env(OUT_DIR)/stitch.odb
set_flow_parasitics
set_flow_dont_use
read_flow_constraints
set block [ord::get_db_block]

# Clock gates
# The RTL's ICGx1 would drive the first level of its gated tree alone, at about 145 ps
# of slew at TT, so every gate is upsized before the tree is built.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    }
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead
# of the registers, so their clock pins are taken off before the tree and fed from
# the register tree after it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend srams $inst
        $pin disconnect
    }
}

# Clock trees
# Large LVT buffers and small leaf clusters keep the slew at the register clock pins
# near 60 ps at TT. Non-default rules are left off, since repair after the tree then
# stops with ODB-0445.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 -repair_clock_nets -apply_ndr none

# SRAM clock pins onto the register tree
# A leaf net qualifies if it clocks registers and traces back to the clk port through
# buffers alone, not through a clock gate.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers && [clock_source $net] eq "clk"} {
        lappend leaves $net [$driver getInst]
    }
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the input of the
# nearest leaf buffer, so that its 25 fF load does not slow the leaf's registers and
# its clock arrives with theirs.
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance inf
    foreach {net driver} $leaves {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set name [string map {\\ "" [ _ ] _ . _} [$sram getName]]
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_$name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
    $buffer setLocation [expr {$x + $side * int(2 * $dbu)}] [expr {$y - $y % int(0.27 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/clk from %s, fed as leaf buffer %s, %.1f um away" [$sram getName] [$buffer getName] \
        [$best getName] [expr {$best_distance / $dbu}]]
}
detailed_placement

# Propagated clocks
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Setup repair at SS
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold repair at FF
# scan_en is freed, so that the shift paths from each QN to the next SI are repaired
# too. The margin covers the change from placement to routed parasitics.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

# Legal placement
detailed_placement
check_placement -verbose

# Reports
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
estimate_parasitics -placement
report_clock_skew -setup -corner SS > $report_dir/cts_skew.rpt
report_clock_skew -hold -corner FF >> $report_dir/cts_skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/cts_hold_FF.rpt
foreach {corner side check} {SS -max setup FF -min hold} {
    set worst [sta::worst_slack -corner $corner $side]
    set total [sta::total_negative_slack -corner $corner $side]
    puts [format "cts: %s at %s, WNS %.1f ps, TNS %.1f ps" $check $corner $worst $total]
}
report_design_area

write_db $::env(OUT_DIR)/cts.odb
