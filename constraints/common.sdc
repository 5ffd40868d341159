# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# test clock
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $tck_setup_uncertainty [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

if {$test_setting ne ""} {
    # scan_en and test_mode are static in every mode. Held at 0 in func and
    # bist they keep scan muxes, open clock gates and reset bypasses out of
    # the functional paths, and held at 1 in shift they leave only the chains.
    set_case_analysis $test_setting [get_ports {scan_en test_mode}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros are derated by name as well, so that their access time and
# their setup and hold windows carry the same 5% as the cells.
set sram_cells [get_lib_cells {*/RM_IHPSG13_1P_512x64_c2_bm_bist */RM_IHPSG13_2P_512x32_c2_bm_bist}]
set_timing_derate -early 0.95 -cell_delay $sram_cells
set_timing_derate -late 1.05 -cell_delay $sram_cells
set_timing_derate -early 1.05 -cell_check $sram_cells
set_timing_derate -late 1.05 -cell_check $sram_cells

# drivers and loads
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk tck}]

set west_outputs [get_ports {dma_valid dma_level* dma_x* dma_y* dma_width* dma_height* s_axis_tready}]
set east_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set test_outputs [get_ports {jtag_tdo scan_out*}]
set_load 0.015 $west_outputs
set_load 0.015 $east_outputs
set_load 0.050 $ahb_outputs
set_load 0.030 $test_outputs

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]
set test_clock [at_mean_arrival tck]

# frame-store dma and ingress, west
set west_inputs [get_ports {dma_ready s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_clock -max 3.4 $west_inputs
set_input_delay {*}$core_clock -min 0.0 $west_inputs
set_output_delay {*}$core_clock -max 3.4 $west_outputs
set_output_delay {*}$core_clock -min 0.0 $west_outputs

# egress, east
set east_inputs [get_ports m_axis_tready]
set_input_delay {*}$core_clock -max 3.8 $east_inputs
set_input_delay {*}$core_clock -min 0.0 $east_inputs
set_output_delay {*}$core_clock -max 3.8 $east_outputs
set_output_delay {*}$core_clock -min 0.0 $east_outputs

# ahb-lite, south
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric_clock -max 11.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 11.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# jtag, with tdo launched and budgeted from the falling edge
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$test_clock -max 50.0 $jtag_inputs
set_input_delay {*}$test_clock -min 0.0 $jtag_inputs
set_output_delay {*}$test_clock -clock_fall -max 50.0 [get_ports jtag_tdo]
set_output_delay {*}$test_clock -clock_fall -min 0.0 [get_ports jtag_tdo]

# scan chains, eight on clk and the last on hclk, each port at half its clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max [expr {$clk_period / 2}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {$clk_period / 2}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$fabric_clock -max [expr {$hclk_period / 2}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_clock -max [expr {$hclk_period / 2}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[8]}]

# Resets assert asynchronously and are released through the synchronizer of
# their own domain, so only their delay is bounded, to one period of that clock.
# rst_n also enters the weight store's reset synchronizer as data, since that
# reset asserts on a clk edge too, and the same bound covers it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
set_false_path -hold -from [get_ports hresetn]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $tck_period
set_false_path -hold -from [get_ports trst_n]

# The three clocks are asynchronous. Every crossing between clk and hclk or
# tck goes through a synchronizer, or carries data held stable by a
# synchronized handshake, so its delay is bounded to one core clock period
# and it has no hold relation.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
