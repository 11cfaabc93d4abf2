# Power of every cell at TT on a recorded activity, with each register's clock pin share
source flow/setup.tcl
read_timing_views TT
read_db $::env(ODB)
set ::clock_tree_built 1
read_flow_constraints
read_spef $::env(SPEF)

# Activity as signoff's power check recorded it, one rate and duty per pin
namespace eval ::so {}
source $::env(ACTIVITY)

proc is_register {cell} {
    return [regexp {^(DFF|SDF|DLL|ICG)} $cell]
}

proc clock_net {inst} {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [expr {[[$iterm getNet] getSigType] eq "CLOCK"}]
        }
    }
    return 0
}

proc pin_rate {inst pin} {
    set object [get_pins -quiet [get_full_name $inst]/$pin]
    if {$object eq ""} {
        return ""
    }
    return [lindex [get_property $object activity] 0]
}

# Every cell at the recorded activity
set table [open $::env(OUT) w]
puts $table "instance\tcell\tclock_net\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tclock_rate\toutput_rate"
set registers {}
set rows {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set rates {"" ""}
    if {[is_register $cell]} {
        lappend registers $inst
        set output_rate ""
        foreach pin {QN Q GCLK} {
            if {[set output_rate [pin_rate $inst $pin]] ne ""} {
                break
            }
        }
        set rates [list [pin_rate $inst CLK] $output_rate]
    }
    lappend rows [list $inst $cell [clock_net $inst] {*}[lrange $power 0 2] {*}$rates]
}

# Register data pins quiet, so that only the clock pin's internal power is left
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            sta::set_power_pin_activity $pin 0 0
        }
    }
}
foreach row $rows {
    lassign $row inst cell clock internal switching leakage clock_rate output_rate
    set clock_pin ""
    if {[is_register $cell]} {
        set clock_pin [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell $clock $internal $switching $leakage \
        $clock_pin $clock_rate $output_rate] \t]
}
close $table
