# Liberty view of the recovered block at one corner (CORNER = SS or FF)
# Each corner is written in a session of its own, since with several corners loaded
# every view gets the slow corner's clock-to-output.
source flow/setup.tcl
set corner $::env(CORNER)
read_timing_views [list $corner]
read_db $::env(OUT_DIR)/6_final.odb
read_spef $::env(OUT_DIR)/6_final.spef
set ::clock_tree_built 1
read_flow_constraints

# The port driver and load of the budgets come from the integrator's side, and the
# model's tables take slew and load as their axes, so both are taken off here. With
# the driver left on, its delay is counted into every input arc.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]

write_timing_model -library_name loden_spmv_$corner \
    $::env(OUT_DIR)/loden_spmv_$corner.lib
