# Stage reports: worst paths at SS and FF, electrical violators, WNS and TNS
proc report_stage_timing {stage} {
    set report_dir $::env(OUT_DIR)/reports
    file mkdir $report_dir
    report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $report_dir/${stage}_setup_SS.rpt
    report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/${stage}_hold_FF.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
    foreach {corner side check} {SS -max setup FF -min hold} {
        set worst [sta::worst_slack -corner $corner $side]
        set total [sta::total_negative_slack -corner $corner $side]
        puts [format "%s: %s at %s, WNS %.1f ps, TNS %.1f ps" $stage $check $corner $worst $total]
    }
    report_design_area
}
