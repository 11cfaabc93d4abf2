# Liberty view of the recovered block at one corner (CORNER = SS or FF)
# Each corner is written in a session of its own, since with several corners loaded
# every view gets the slow corner's clock-to-output.
source flow/setup.tcl
set corner $::env(CORNER)
read_timing_views [list $corner]
read_db $::env(OUT_DIR)/6_final.odb
read_spef $::env(OUT_DIR)/6_final.spef
set ::clock_tree_built 1

# The views take the SDC without its port driver, which is the integrator's. With
# set_driving_cell in place, write_timing_model counts the driver's delay into every
# input arc, and set_drive afterwards does not take it out.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_flow_constraints
set_load 0 [all_outputs]

write_timing_model -library_name loden_spmv_$corner \
    $::env(OUT_DIR)/loden_spmv_$corner.lib
