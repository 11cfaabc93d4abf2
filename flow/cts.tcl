# Setup repair at SS and hold repair at FF on the built and stitched trees
source flow/setup.tcl
read_timing_views {SS FF}
read_db $::env(OUT_DIR)/stitch.odb
set_flow_parasitics
set_flow_dont_use

# Propagated clocks
# Port paths are repaired for hold with 10 ps more than the budgets give.
set ::clock_tree_built 1
set ::port_hold_margin 10
read_flow_constraints
estimate_parasitics -placement

# Setup repair at SS
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold repair at FF
# scan_en is freed, so that the shift paths from each QN to the next SI are repaired
# too. The margin covers the change from placement to routed parasitics.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12 -repair_tns 100
set_case_analysis 0 [get_ports scan_en]

# Legal placement
detailed_placement
check_placement -verbose

# Reports
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
estimate_parasitics -placement
report_clock_skew -setup -corner SS > $report_dir/cts_skew.rpt
report_clock_skew -hold -corner FF >> $report_dir/cts_skew.rpt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/cts_hold_FF.rpt
foreach {corner side check} {SS -max setup FF -min hold} {
    set worst [sta::worst_slack -corner $corner $side]
    set total [sta::total_negative_slack -corner $corner $side]
    puts [format "cts: %s at %s, WNS %.1f ps, TNS %.1f ps" $check $corner $worst $total]
}
report_design_area

write_db $::env(OUT_DIR)/cts.odb
