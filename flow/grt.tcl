# Global route on M2 to M7, timing at SS and FF on its parasitics, one round of repair
source flow/setup.tcl
read_timing_views {SS FF}
read_db $::env(OUT_DIR)/cts.odb
set_flow_parasitics
set_flow_dont_use
set ::clock_tree_built 1
read_flow_constraints

# Layer capacity
# M2 loses most of its tracks to pin access under the cell rows and M3 part of them,
# so both are derated more than the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15

# Global route
# Overflow is allowed here only so that the congestion report is written. It is
# checked below and stops the stage.
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir
pin_access
set messages [capture_messages {
    global_route -allow_congestion -verbose -congestion_report_file $report_dir/grt_congestion.rpt
}]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $messages line overflow]} {
    error "grt: no congestion table in the router's report"
}
puts "grt: overflow $overflow"
if {$overflow > 0} {
    write_db $::env(OUT_DIR)/grt_overflow.odb
    error "grt: $overflow overflowing tracks, see $report_dir/grt_congestion.rpt"
}

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this finds nothing there.
if {[check_antennas] > 0} {
    repair_antennas
}

# Timing on global-route parasitics
estimate_parasitics -global_routing
proc report_slack {stage} {
    foreach {corner side check} {SS -max setup FF -min hold} {
        set worst [sta::worst_slack -corner $corner $side]
        set total [sta::total_negative_slack -corner $corner $side]
        puts [format "%s: %s at %s, WNS %.1f ps, TNS %.1f ps" $stage $check $corner $worst $total]
    }
}
report_slack grt

# Repair
# One round, with the incremental router following the moved cells.
if {[sta::worst_slack -corner SS -max] < 0 || [sta::worst_slack -corner FF -min] < 0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 5 -repair_tns 100
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 8
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_slack grt-repair
}

# Reports
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/grt_setup_SS.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/grt_hold_FF.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt
report_design_area

write_guides $::env(OUT_DIR)/route.guide
write_db $::env(OUT_DIR)/grt.odb
