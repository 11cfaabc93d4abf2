# Port groups, drive and load, common to every mode

# Matrix stream, west
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set stream_outputs [get_ports s_axis_tready]

# Result stream, east
set result_inputs [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

# AHB-Lite, south
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]

# Reset and scan, north
# Chain 15 holds the hclk registers, since no chain mixes clocks.
set reset_input [get_ports rst_n]
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set hclk_scan_inputs [get_ports {scan_in[15]}]
set hclk_scan_outputs [get_ports {scan_out[15]}]

# Abutting block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
# The SRAM has only a typical view, so it takes 10% each way in place of 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Delays of a port group, counted from the mean clock arrival at the registers
# The flow's hold repair sets ::port_hold_margin, so that every port path is built
# with that much hold slack of its own and does not rest on its wires. Sign-off and
# the flow's own timing read the budgets without it.
proc set_port_budget {outside budget inputs outputs} {
    set margin [expr {[info exists ::port_hold_margin] ? $::port_hold_margin : 0}]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -min [expr {-$margin}] $inputs
        set_input_delay {*}$outside -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min [expr {-$margin}] $outputs
        set_output_delay {*}$outside -max $budget $outputs
    }
}
