# loden_spmv functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name hclk -period 1667 [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Clock-path transition
# A tenth of the clk period, rounded down, held at every pin of both trees at SS. The
# specification derives it from the register clock-to-output and the tree's leaf design.
set_max_transition -clock_path 80 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.tcl
set outside_clk [at_mean_arrival clk]
set outside_hclk [at_mean_arrival hclk]

# Matrix and result streams on clk
set_port_budget $outside_clk 540 $stream_inputs $stream_outputs
set_port_budget $outside_clk 375 $result_inputs $result_outputs

# AHB-Lite on hclk
set_port_budget $outside_hclk 800 $ahb_inputs $ahb_outputs

# Reset and scan at half their clock period
set_port_budget $outside_clk 416.5 [concat $reset_input $scan_inputs] $scan_outputs
set_port_budget $outside_hclk 833.5 $hclk_scan_inputs $hclk_scan_outputs

source constraints/crossings.tcl
