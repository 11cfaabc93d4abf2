# Port buffers, electrical repair, legal placement and setup repair at SS and FF
source flow/setup.tcl
read_timing_views {SS FF}
read_db $::env(OUT_DIR)/gplace.odb
set_flow_parasitics
set_flow_dont_use
read_flow_constraints
estimate_parasitics -placement

# scan_en is freed from its case analysis while ports and fanouts are buffered, since
# repair passes over constant nets. It is held again for setup repair, because it is
# static in functional operation and shift runs at 200 MHz.
unset_case_analysis [get_ports scan_en]

# Port buffers
buffer_ports -inputs -outputs

# Tie cells
# Synthesis shares one tie cell for each value, so every load gets its own beside it.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Buffer trees by place
# Data nets with more than 24 loads get trees of buffers with at most 16 loads each, grouped by
# place, ahead of the electrical repair (flow/fanout.tcl gives the reason).
source flow/fanout.tcl
build_fanout_trees 24 16 BUFx4f_ASAP7_75t_L

# Electrical repair
repair_design
set_case_analysis 0 [get_ports scan_en]

# Legal placement
detailed_placement
optimize_mirroring

# Setup repair
# A 10 ps margin covers the legalization that follows. Hold is reported here but
# repaired after the clock tree, since ideal clocks give no real skew.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose

# Reports
source flow/report.tcl
estimate_parasitics -placement
report_stage_timing place

write_db $::env(OUT_DIR)/place.odb
