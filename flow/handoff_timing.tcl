# Worst setup and hold slack of the recovered database in one mode at one corner
source flow/setup.tcl
read_timing_views [list $::env(CORNER)]
read_db $::env(ECO_DIR)/6_final.odb
read_spef $::env(ECO_DIR)/6_final.spef
set ::clock_tree_built 1
read_flow_constraints

puts [format "handoff_timing setup %.2f %.2f hold %.2f %.2f" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
