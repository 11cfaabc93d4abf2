# Boundary timing at one corner, on the routed netlist or through the late or early Liberty model
source flow/setup.tcl
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
read_timing_views [list $corner]
read_physical_views

if {$::env(VIEW) eq "flat"} {
    read_verilog $handoff_dir/loden_spmv.v
    link_design loden_spmv
    read_spef $handoff_dir/loden_spmv.spef
} else {
    set library loden_spmv_${corner}_$::env(VIEW)
    read_liberty -corner $corner $handoff_dir/$library.lib
    read_lef $handoff_dir/loden_spmv.lef
    read_verilog $::env(WRAPPER)
    link_design loden_spmv_boundary
}

# Port budgets from the clock pins
# The model has no registers to take a mean clock arrival from, so both views read the
# constraints as before the tree, where every port delay counts from the clock pin, and
# the clocks are propagated afterwards.
set ::clock_tree_built 0
read_flow_constraints
set_propagated_clock [all_clocks]

# rst_n is bounded from the pin without clock latency, which an arc counted from the
# clock pin cannot carry. The bound is set again with the latency in both views, and
# replaces the first.
set_max_delay [get_property [get_clocks clk] period] -from [get_ports rst_n]

# The model's arcs were written with the derates in force, so they are not applied twice.
if {$::env(VIEW) ne "flat"} {
    set model [get_lib_cells $library/loden_spmv]
    set_timing_derate -early -cell_delay 1.0 $model
    set_timing_derate -late -cell_delay 1.0 $model
}

# Slack at every input, arrival at every output (ps)
proc worst_path {direction port side value} {
    set ends [find_timing_paths $direction $port -path_delay $side]
    if {![llength $ends]} {
        return none
    }
    return [format %.2f [sta::time_sta_ui [[lindex $ends 0] $value]]]
}

set out [open $::env(OUT) w]
set clocks [get_ports {clk hclk}]
foreach port [all_inputs] {
    if {$port in $clocks} continue
    puts $out "input [get_full_name $port] [worst_path -from $port max slack] [worst_path -from $port min slack]"
}
foreach port [all_outputs] {
    puts $out "output [get_full_name $port] [worst_path -to $port max data_arrival_time] \
        [worst_path -to $port min data_arrival_time]"
}
close $out
