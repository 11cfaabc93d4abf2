# Liberty views of the recovered block at one corner (CORNER = SS or FF), late and early
# Each corner is written in a session of its own, since with several corners loaded
# every view gets the slow corner's clock-to-output.
source flow/setup.tcl
set corner $::env(CORNER)
read_timing_views [list $corner]
read_db $::env(OUT_DIR)/6_final.odb
read_spef $::env(OUT_DIR)/6_final.spef
set ::clock_tree_built 1

# Constraints without the port load
# The load is the integrator's. set_load 0 afterwards leaves the 5 fF on the port as wire
# load, and every output table then counts it twice. The port driver stays, so that the
# first stage of each tree sees its slew, and its delay is taken out of the SDF below.
rename set_load {}
proc set_load {args} {}

# The derates are recorded as the constraints set them, for the SDF below.
set derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
    lassign $args side factor kind objects
    if {[llength $args] > 4 || $side ni {-early -late} || $kind ni {-cell_delay -net_delay}} {
        error "views: set_timing_derate $args is not a form that the views can carry"
    }
    set scopes [string range $kind 1 end-6]
    if {[llength $args] == 4} {
        set scopes [lmap object $objects {get_name $object}]
    }
    foreach scope $scopes {
        lappend ::derates --derate $scope [string range $side 1 end] $factor
    }
    sdc_set_timing_derate {*}$args
}
read_flow_constraints

# Derated delays
# write_timing_model times the block without the derates of the SDC, so each model is
# timed on an SDF with the derates already in its delays. The late model takes the early
# and the late derate, as flat timing does, and the early model's output arcs take the
# early delays only, because write_timing_model writes an output arc from the late arrival.
# Timing checks stay with the libraries, since the kit's conditional checks do not match
# again when the SDF is read back.
set scratch $::env(OUT_DIR)/views_$corner
file mkdir $scratch
write_sdf -no_timestamp -no_version -digits 4 $scratch/nominal.sdf

# Clock pin margin (ps)
# The model's clock pin is a lumped capacitance. On it the integrator's driver comes out up
# to 2.3 ps later than on the routed clock net (clk at SS, release-1), which would leave the
# setup and early output arcs optimistic. Early clock arrivals are therefore moved earlier
# and late ones later by this margin.
set clock_pin_margin 4.0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_name $source]
    }
}
foreach delays {late early} {
    exec $::env(PYTHON) flow/views_liberty.py derate --delays $delays --sdf $scratch/nominal.sdf \
        --out $scratch/$delays.sdf {*}$derates --clock-ports {*}$clock_ports \
        --margin $clock_pin_margin >@ stdout 2>@ stderr
}

# Models
# read_sdf cannot match some conditional entries of the kit's cells (STA-0191), and the
# report below counts every arc annotated all the same.
suppress_message STA 191
read_sdf $scratch/late.sdf
report_annotated_delay -cell -net
write_timing_model -library_name loden_spmv_${corner}_late $scratch/late.lib
read_sdf $scratch/early.sdf
write_timing_model -library_name loden_spmv_${corner}_early $scratch/early.lib
foreach delays {late early} {
    exec $::env(PYTHON) flow/views_liberty.py outputs --delays $delays --lib $scratch/$delays.lib \
        --out $scratch/${delays}_derated.lib {*}$derates >@ stdout 2>@ stderr
}
file copy -force $scratch/late_derated.lib $::env(OUT_DIR)/loden_spmv_${corner}_late.lib

# The early model keeps the late model's input and clock arcs, which carry both derates.
exec $::env(PYTHON) flow/views_liberty.py early --late $scratch/late_derated.lib \
    --outputs $scratch/early_derated.lib --out $::env(OUT_DIR)/loden_spmv_${corner}_early.lib >@ stdout 2>@ stderr
file delete -force $scratch
