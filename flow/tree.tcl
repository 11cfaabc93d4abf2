# Clock trees for clk and hclk, with the SRAM clock pins on the register tree
source flow/setup.tcl
read_timing_views {SS FF}
read_db $::env(OUT_DIR)/place.odb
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

# Clock nets driven by a tree buffer, with the buffer
proc tree_buffer_nets {block} {
    set found {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"
            && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            lappend found $net [$driver getInst]
        }
    }
    return $found
}

# Tree buffers at their loads
# The tree builder puts a branch point at the middle of its loads, and where that
# falls on an SRAM the legalizer moved the buffer up to 70 um away (a lane's gated
# branch then drove 15 leaf buffers at 158 ps of slew). Each tree buffer is put at
# the centre of its loads, beside the SRAM where the centre falls on one, before the
# design is legalized again.
set dbu [$block getDbUnitsPerMicron]
set macro_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set moved 0
foreach {net inst} [tree_buffer_nets $block] {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [lrange [$iterm getAvgXY] 1 2]
        }
    }
    if {[llength $loads] < 2} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    foreach box $macro_boxes {
        lassign $box x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            set x [expr {$x - $x_min < $x_max - $x ? $x_min - $dbu : $x_max + $dbu}]
        }
    }
    lassign [$inst getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > 5 * $dbu} {
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        incr moved
    }
}
puts "tree: $moved tree buffers moved to their loads"
detailed_placement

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

# Tree drivers upsized
# A tree buffer whose loads still see more than 70 ps at SS on estimated wires becomes
# a BUFx16f, which leaves 10 ps of the clock-path transition limit for routing.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach {net inst} [tree_buffer_nets $block] {
    set slew 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    if {$slew > 70 && [[$inst getMaster] getName] ne [$strong getName]} {
        $inst swapMaster $strong
        incr upsized
    }
}
puts "tree: $upsized tree buffers upsized to BUFx16f"
detailed_placement

check_placement -verbose
write_db $::env(OUT_DIR)/tree.odb
