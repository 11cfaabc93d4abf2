# loden_spmv scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# The tester shifts both domains at 200 MHz, unrelated to each other.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 50 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Clock-path transition
# A tenth of the clk period, rounded down, held at every pin of both trees at SS. The
# specification derives it from the register clock-to-output and the tree's leaf design.
set_max_transition -clock_path 80 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable held for shifting
set_case_analysis 1 [get_ports scan_en]

source constraints/ports.tcl
set outside_clk [at_mean_arrival clk]
set outside_hclk [at_mean_arrival hclk]

# Tester budget on every port
set_port_budget $outside_clk 2000 [concat $stream_inputs $result_inputs $reset_input $scan_inputs] \
    [concat $stream_outputs $result_outputs $scan_outputs]
set_port_budget $outside_hclk 2000 [concat $ahb_inputs $hclk_scan_inputs] [concat $ahb_outputs $hclk_scan_outputs]

source constraints/crossings.tcl
