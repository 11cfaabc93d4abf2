# Detailed route, fill and decap, and the final database
source flow/setup.tcl
read_db $::env(OUT_DIR)/grt.odb
set report_dir $::env(OUT_DIR)/reports
file mkdir $report_dir

# Detailed route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/drt_drc.rpt -droute_end_iter 64 -verbose 1
set handle [open $report_dir/drt_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "drt: $markers violations left by the router"

write_db $::env(OUT_DIR)/route.odb

# Fill and decap
# Each row segment takes fill of its neighbours' Vt implant, so every flavour's
# fillers and decaps are offered. They have no metal above the rails, so they go in
# after routing.
set fill_cells {}
foreach flavour $flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

write_db $::env(OUT_DIR)/6_final.odb
if {$markers > 0} {
    error "drt: $markers violations left by the router, see $report_dir/drt_drc.rpt"
}
