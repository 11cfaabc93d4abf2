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

# Slot clock gates split by location
# A slot's gate clocks about 90 registers through two levels of its own tree, so its
# clock pin sat 190 ps ahead of the registers that launch its enable, which missed
# setup by 2.5 ps at SS in release-1. A gate with at most 128 registers is split into
# copies that each clock one leaf cluster, placed at the centre of its registers, so
# that the tree builder reaches each copy later. The copies share the gate's enable
# and test enable.
proc split_by_location {loads groups} {
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $loads]
    set first_groups [expr {$groups / 2}]
    set first [expr {round(double([llength $loads]) * $first_groups / $groups)}]
    return [concat [split_by_location [lrange $sorted 0 $first-1] $first_groups] \
        [split_by_location [lrange $sorted $first end] [expr {$groups - $first_groups}]]]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set copies 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [$gate_master getName]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
    }
    if {[llength $loads] > 128} {
        continue
    }
    set index 0
    foreach group [split_by_location $loads [expr {([llength $loads] + 15) / 16}]] {
        if {$index == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block $gate_master "[$inst getName]_$index"]
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated getName]_$index"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        $gate setLocation [expr {int($x)}] [expr {int($y)}]
        $gate setPlacementStatus PLACED
        incr index
    }
}
puts "tree: $copies clock gate copies added"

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
# The leaf buffer is named, since the tree builder would take the BUFx12. A leaf of at
# most 16 registers inside 40 um drives 11 fF on average and 23 fF at most, which a
# BUFx6f takes to 56 ps at SS on estimated wires, inside the 70 ps that the upsizing
# below allows, for half a BUFx12's internal power. On the release-1.1c placed database
# the tree cells then drew 11.0 mW at TT in place of 12.9 mW, with every clock at full
# rate, and the clk register skew at SS went from 43 to 46 ps. Non-default rules are
# left off, since repair after the tree then stops with ODB-0445.
clock_tree_synthesis -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 \
    -sink_clustering_max_diameter 40 -sink_clustering_buffer BUFx6f_ASAP7_75t_L \
    -repair_clock_nets -apply_ndr none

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

# The tree builder's dummy loads, which have no output on the net
proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Tree buffers at their loads
# The tree builder puts a branch point at the middle of its loads, and where that
# falls on an SRAM the legalizer moved the buffer up to 70 um away (a lane's gated
# branch then drove 15 leaf buffers at 158 ps of slew). Each tree buffer is put at
# the centre of its loads, beside the SRAM where the centre falls on one, before the
# design is legalized again. Dummy loads are left out of the centre.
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
        if {[$iterm isInputSignal] && ![is_dummy_load [$iterm getInst]]} {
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

# Tree roots at the clock pins
# Centred on its loads, the clk root sat behind 62 um of port wire, which the SDC's
# BUFx4 driver brought to 78.4 ps of slew at SS. Each cell on a clock port's net is put
# beside the pin instead, and drives that wire itself.
foreach port {clk hclk} {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set core [$block getCoreArea]
    set x [expr {min(max($pin_x, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
    set y [expr {min(max($pin_y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        puts [format "tree: %s beside the %s pin" [$inst getName] $port]
    }
}

# Dummy loads beside their drivers
# A dummy load only adds capacitance for balance, and its wire adds nothing but slew.
# Left where the tree builder put them, dummies sat up to 46 um from their driver and
# past every real load. One, a CKINVDCx14 on a lane's BUFx8 branch, read 68.3 ps at SS
# here and 76.1 ps once the routed repair of run release-1.1c had routed it again.
set dummies 0
foreach {net inst} [tree_buffer_nets $block] {
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_dummy_load $load]} {
            $load setLocation {*}[$inst getLocation]
            $load setPlacementStatus PLACED
            incr dummies
        }
    }
}
puts "tree: $dummies dummy loads beside their drivers"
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

# Gated branches balanced
# The tree builder balances a gated branch only roughly. In release-1 the lane and
# reduction registers arrived 30 to 45 ps ahead of the others at SS, and scan chain
# ends among them put port registers 39.8 ps off the mean arrival. A gate whose
# registers arrive more than 12 ps ahead of the ungated clk registers gets a buffer
# ahead of its clock pin, one a round, until none does.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $iterms]}]
}

proc gated_sinks {gate} {
    set nets [list [[$gate findITerm GCLK] getNet]]
    set sinks {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

set ungated {}
foreach {net driver} $leaves {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend ungated $iterm
        }
    }
}
set reference [mean_arrival $ungated]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [llength [gated_sinks $inst]]} {
        lappend gates $inst
    }
}
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set added 0
for {set round 0} {$round < 4} {incr round} {
    set early_gates 0
    foreach gate $gates {
        set early [expr {$reference - [mean_arrival [gated_sinks $gate]]}]
        if {$early <= 12} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set buffer [odb::dbInst_create $block $delay_master clkdelay_$added]
        set delayed [odb::dbNet_create $block clkdelay_net_$added]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect [$clock_pin getNet]
        [$buffer findITerm Y] connect $delayed
        $clock_pin disconnect
        $clock_pin connect $delayed
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        incr added
        incr early_gates
    }
    estimate_parasitics -placement
    puts [format "tree: balance round %d, %d gates delayed, ungated registers at %.1f ps" $round $early_gates $reference]
    if {$early_gates == 0} {
        break
    }
}
foreach gate $gates {
    puts [format "tree: %s registers at %.1f ps" [$gate getName] [mean_arrival [gated_sinks $gate]]]
}
detailed_placement

# Tree drivers upsized
# A tree buffer whose loads still see more than 70 ps at SS on estimated wires becomes
# a BUFx16f, which leaves 10 ps of the clock-path transition limit for routing.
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
