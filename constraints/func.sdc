# ====================================================================
# func.sdc   functional mode constraints, in ps and fF
# ====================================================================

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode: every clock_mux selects its port clock, every
# reset_sync takes its pin, and scan muxes and clock gates follow the
# functional enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The controller holds the tester pins low outside test, and scan_clk
# is deselected at every clock root.
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports {scan_in[*]}]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Each clock enters at its port and reaches its tree through the
# clock_mux at the root.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ch0_rclk -period 1250 [get_ports ch0_rclk]
create_clock -name ch1_rclk -period 1250 [get_ports ch1_rclk]
create_clock -name hclk     -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30.0 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks {ch0_rclk ch1_rclk}]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold  10.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set clock_ports [get_ports {core_clk ch0_rclk ch1_rclk hclk}]
set data_ports  [get_ports {ch0_rst_n ch0_valid ch0_sop ch0_eop ch0_data[*]
                            ch1_rst_n ch1_valid ch1_sop ch1_eop ch1_data[*]
                            core_rst_n llr_req_* cw_ready
                            hresetn hsel haddr[*] htrans[*] hwrite hsize[*]
                            hburst[*] hprot[*] hwdata[*] hready}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_ports
set_load 10 [all_outputs]

# Port delays below count from each clock's mean arrival at its
# registers once the tree is built
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------
# West, channel PHYs on ch0_rclk and ch1_rclk
# ------------------------------------------------------------------

# Pin timing: the delays count from the clock edge at the pins, so the
# insertion of each channel's tree is charged against them.
foreach channel {ch0 ch1} {
  set inputs [get_ports "${channel}_valid ${channel}_sop ${channel}_eop ${channel}_data[*]"]
  set output [get_ports ${channel}_almost_full]
  set_input_delay  -clock ${channel}_rclk -max 560 $inputs
  set_input_delay  -clock ${channel}_rclk -min  60 $inputs
  set_output_delay -clock ${channel}_rclk -max 560 $output
  set_output_delay -clock ${channel}_rclk -min   0 $output
}

# ------------------------------------------------------------------
# East, LDPC read port and descriptors on core_clk
# ------------------------------------------------------------------

set core_io [at_mean_arrival core_clk]
set east_inputs  [get_ports {llr_req_* cw_ready}]
set east_outputs [get_ports {llr_rsp_* cw_valid cw_desc[*]}]

set_input_delay  {*}$core_io -max 450 $east_inputs
set_input_delay  {*}$core_io -min   0 $east_inputs
set_output_delay {*}$core_io -max 500 $east_outputs
set_output_delay {*}$core_io -min   0 $east_outputs

# ------------------------------------------------------------------
# South, scan outputs on core_clk
# ------------------------------------------------------------------

# The chains end on flops of every domain, and the controller leaves
# scan_out unread in function. The outputs are timed on core_clk like the
# east outputs, so an end flop of another domain meets the crossing bound.
set scan_outputs [get_ports {scan_out[*]}]

set_output_delay {*}$core_io -max 500 $scan_outputs
set_output_delay {*}$core_io -min   0 $scan_outputs

# ------------------------------------------------------------------
# North, AHB-Lite on hclk
# ------------------------------------------------------------------

set ahb_io [at_mean_arrival hclk]
set north_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*]
                              hprot[*] hwdata[*] hready}]
set north_outputs [get_ports {hreadyout hresp hrdata[*] irq}]

set_input_delay  {*}$ahb_io -max 1250 $north_inputs
set_input_delay  {*}$ahb_io -min    0 $north_inputs
set_output_delay {*}$ahb_io -max 1100 $north_outputs
set_output_delay {*}$ahb_io -min    0 $north_outputs

# ------------------------------------------------------------------
# Crossings and asynchronous resets
# ------------------------------------------------------------------

# Every crossing passes a sync_cell, and the data that it qualifies is
# held until the synchronized signal is seen. The bound keeps the data
# and the Gray pointer bits within one period of the faster clock. Hold
# is not checked, because the two clocks have no phase relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ch0_rclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch0_rclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ch1_rclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ch1_rclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk]     -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks ch0_rclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch0_rclk]
set_false_path -hold -from [get_clocks ch1_rclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ch1_rclk]
set_false_path -hold -from [get_clocks hclk]     -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Each reset pin counts from its own clock's edge
set_input_delay 0 -clock ch0_rclk [get_ports ch0_rst_n]
set_input_delay 0 -clock ch1_rclk [get_ports ch1_rst_n]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock hclk     [get_ports hresetn]

# The reset pins are asynchronous and reach only the first two stages
# of their reset_sync, which release on the clock. They take the same
# bound as the crossings, and hold is not checked for the same reason.
set reset_ports [get_ports {ch0_rst_n ch1_rst_n core_rst_n hresetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
