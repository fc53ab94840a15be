# ====================================================================
# shift.sdc   scan shift mode constraints, in ps and fF
# ====================================================================

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode: every clock_mux selects scan_clk, every reset_sync is
# held released, every flop takes its scan input and every clock gate
# is forced on.
set_case_analysis 1 [get_ports test_mode]

# Scan enable is held at the scan flops' SE pins, not at the port.
# OpenSTA passes no clock edge through a clock gate whose SE is held at
# 1, which left the scan hops and lockup paths untimed. The port keeps
# the tester timing below and reaches the clock gates' SE pins.
set scan_enables {}
foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
  lappend scan_enables [get_full_name $flop]/SE
}
set_case_analysis 1 [get_pins $scan_enables]

# Hold on the D pin of a scan flop is not a check in shift. With SE at 1
# the SDFH cell's next_state, (!D * !SE) + (!D * !SI) + (SE * !SI) on its
# inverted output, is !SI whatever D is, so D may change at any time
# around the edge. The cell's Liberty gives D two hold arcs conditioned
# on !SE and a third with no condition, and the timer checks the third
# in shift. Without this exception the shift hold repair delays D-pin
# paths that function shares, such as the FIFO flag read multiplexers
# between the channel and core trees (specification, Clocks, modes and
# resets, Modes). The exception starts at registers, so the hold of
# the functional input ports, which reach D pins alone in shift, stays
# timed against the tester's minimum input delay, and setup on D stays
# timed. The scan shift simulation of the final netlist shifts every
# chain while the D pins carry values other than SI, and counts those
# flop edges (specification, Scan).
set scan_data_pins {}
foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
  lappend scan_data_pins [get_full_name $flop]/D
}
set_false_path -hold -from [all_registers] -to [get_pins $scan_data_pins]

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester clock reaches all four trees through their clock_mux
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold   10.0 [get_clocks scan_clk]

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

set clock_ports [get_ports {scan_clk core_clk ch0_rclk ch1_rclk hclk}]
set data_ports  [get_ports {scan_in[*] scan_en
                            ch0_rst_n ch0_valid ch0_sop ch0_eop ch0_data[*]
                            ch1_rst_n ch1_valid ch1_sop ch1_eop ch1_data[*]
                            core_rst_n llr_req_* cw_ready
                            hresetn hsel haddr[*] htrans[*] hwrite hsize[*]
                            hburst[*] hprot[*] hwdata[*] hready}]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_ports
set_load 10 [all_outputs]

# Port delays below count from the mean arrival of scan_clk at its
# registers once the tree is built, as in function
source /opt/signoff/sdc.tcl
set scan_io [at_mean_arrival scan_clk]

# ------------------------------------------------------------------
# Scan ports on scan_clk
# ------------------------------------------------------------------

set_input_delay  {*}$scan_io -max 4000 [get_ports {scan_in[*] scan_en}]
set_input_delay  {*}$scan_io -min  500 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_io -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_io -min    0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Functional ports on scan_clk
# ------------------------------------------------------------------

# The tester drives and strobes the functional pins with the scan
# ports' timing. In shift they reach only the data inputs of scan
# flops and the deselected side of each clock_mux.
set functional_inputs [get_ports {core_clk ch0_rclk ch1_rclk hclk
                                  ch0_rst_n ch0_valid ch0_sop ch0_eop ch0_data[*]
                                  ch1_rst_n ch1_valid ch1_sop ch1_eop ch1_data[*]
                                  core_rst_n llr_req_* cw_ready
                                  hresetn hsel haddr[*] htrans[*] hwrite hsize[*]
                                  hburst[*] hprot[*] hwdata[*] hready}]
set functional_outputs [get_ports {ch0_almost_full ch1_almost_full
                                   llr_rsp_* cw_valid cw_desc[*]
                                   hreadyout hresp hrdata[*] irq}]

set_input_delay  {*}$scan_io -max 4000 $functional_inputs
set_input_delay  {*}$scan_io -min  500 $functional_inputs
set_output_delay {*}$scan_io -max 4000 $functional_outputs
set_output_delay {*}$scan_io -min    0 $functional_outputs
