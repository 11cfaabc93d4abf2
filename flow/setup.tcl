# Views, corners and parasitics shared by the OpenROAD stages
source flow/kit.tcl
set_thread_count $::env(NUM_CORES)

# Physical views, for the stage that starts from the netlist
proc read_physical_views {} {
    read_lef $::tech_lef
    foreach flavour $::flavours {
        read_lef [kit_cell_lef $flavour]
    }
    read_lef $::sram_lef
}

# Timing views
# Standard cells come first, since the first library sets the SDC units (ps, fF). The
# kit's output-pin timing groups (STA-1212) and the arcs that one RVT release lacks
# (STA-1111) are known and harmless.
proc read_timing_views {corners} {
    suppress_message STA 1212
    suppress_message STA 1111
    define_corners {*}$corners
    foreach corner $corners {
        foreach flavour $::flavours {
            foreach file [kit_liberty $corner $flavour] {
                read_liberty -corner $corner $file
            }
        }
        read_liberty -corner $corner $::sram_liberty
    }
}

# Wire parasitics and layers
# Clock wires are estimated on M5, where the tree will be routed, in place of the
# platform's average clock wire.
proc set_flow_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Cells kept out of synthesis and repair
proc set_flow_dont_use {} {
    foreach pattern $::dont_use {
        set_dont_use [get_lib_cells */$pattern]
    }
}

# Constraints
# A pattern that matches nothing is only a warning in OpenSTA, so any warning while
# reading stops the flow.
proc read_flow_constraints {} {
    set messages [capture_messages {read_sdc $::env(SDC)}]
    if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $messages found]} {
        error "constraints: $found"
    }
}

# No net may share its name with a cell, since a Verilog netlist cannot hold both and signoff's
# equivalence check then stops in Yosys. With one base name for the buffers and their nets,
# release-1.2's netlist had a net and a cell named fanout6001.
proc check_net_names {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] 1
    }
    set clashes {}
    foreach net [$block getNets] {
        if {[dict exists $cells [$net getName]]} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes] > 0} {
        error "names: [llength $clashes] nets share their name with a cell, first [lindex $clashes 0]"
    }
}

# Logger output of a script, still printed
proc capture_messages {script} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $script} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error $message
    }
    return $text
}
