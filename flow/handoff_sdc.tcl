# Constraints of one mode (SDC) as the integrator reads them with the netlist and SPEF
source flow/setup.tcl
read_timing_views {SS}
read_db $::env(ECO_DIR)/6_final.odb
read_spef $::env(ECO_DIR)/6_final.spef

# The mode's port delays count from the register nearest the mean clock arrival, which
# the written file names by its clock pin, so the parasitics are read first and the
# choice is made on the extracted layout at the setup corner.
set ::clock_tree_built 1
read_flow_constraints
write_sdc -no_timestamp $::env(OUT)
