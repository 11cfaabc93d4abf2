# Hand-off views: netlist, DEF, SDC, LEF abstract and SPEF of the routed database
source flow/setup.tcl
read_timing_views {SS}
read_db $::env(OUT_DIR)/6_final.odb
set_flow_parasitics
set ::clock_tree_built 1
read_flow_constraints
set out_dir $::env(OUT_DIR)

# Netlist, DEF and constraints
check_net_names [ord::get_db_block]
write_verilog $out_dir/6_final.v
write_def $out_dir/6_final.def
write_sdc -no_timestamp $out_dir/6_final.sdc

# LEF abstract
write_abstract_lef -bloat_occupied_layers $out_dir/loden_spmv.lef

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner. Extraction
# comes last, since it drops the router's patches from the database in memory.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
