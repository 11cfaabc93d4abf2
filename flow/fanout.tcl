# Buffer trees by place for data nets with many loads
# Each data net with more than max_loads loads gets its loads cut in halves along the wider side
# of their box, again and again, until no group has more than group_loads. Each group then gets
# a buffer at its centre, and the driver drives the buffers. Where the driver still has more than
# max_loads loads, its buffers are grouped the same way, so that a tree grows level by level.
# The electrical and timing repairs that follow size the buffers.
#
# The stock electrical repair buffers a net for slew and capacitance along its route, so the first
# buffer keeps most of the loads and drives the next one. In trial-1.2c that gave the unpacker's
# slot select a BUFx10 with 55 loads driving another with 70, over 150 to 220 um of wire with 300
# to 400 vias each; routed, it read -50.1 ps at SS, with 97.7 ps of wire delay and 296 ps of slew
# at the second buffer, and the routed repair strung repeaters in series on it for three rounds
# without closing it. The repair's own fanout limit builds a chain as well (a limit of 24 gave
# four buffers of 24 loads in series on the same select).
#
# Nets that a clock pin loads, and nets with a port, are left alone: the clock tree builder and the
# port buffers own them.

proc fanout_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads of a net as {iterm x y}, in microns, or an empty list for a net that is not a data net
proc fanout_loads {net dbu} {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net isDoNotTouch]} {
        return {}
    }
    set loads {}
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
            continue
        }
        if {![$iterm isInputSignal]} {
            return {}
        }
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return {}
        }
        lassign [[$iterm getInst] getLocation] x y
        set master [[$iterm getInst] getMaster]
        lappend loads [list $iterm [expr {($x + [$master getWidth] / 2.0) / $dbu}] \
                           [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
    }
    if {$drivers != 1} {
        return {}
    }
    return $loads
}

# Halves along the wider side until each group has at most size loads
proc fanout_groups {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                [fanout_groups [lrange $sorted $half end] $size]]
}

proc build_fanout_trees {max_loads group_loads buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell [lindex [get_lib_cells */$buffer_cell] 0]
    set nets 0
    set buffers 0
    set queue [$block getNets]
    while {[llength $queue] > 0} {
        set next {}
        foreach net $queue {
            set loads [fanout_loads $net $dbu]
            if {[llength $loads] <= $max_loads} {
                continue
            }
            incr nets
            foreach group [fanout_groups $loads $group_loads] {
                if {[llength $group] < 2} {
                    continue
                }
                set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
                set pins [lmap load $group {get_pins [fanout_pin_name [lindex $load 0]]}]
                insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
                    -location [list $x $y] -buffer_name fanout -net_name fanout_net
                incr buffers
            }
            lappend next $net
        }
        set queue $next
    }
    puts [format "fanout: %d buffers on %d nets with more than %d loads, groups of at most %d" \
              $buffers $nets $max_loads $group_loads]
    check_net_names $block
}
