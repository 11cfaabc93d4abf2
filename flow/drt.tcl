# Detailed route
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
if {$markers > 0} {
    error "drt: $markers violations left by the router, see $report_dir/drt_drc.rpt"
}
