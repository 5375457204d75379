set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clocks
if {![info exists ::clk_period]} { set ::clk_period 1111 }
# the tester drives clk and clk_reg from one 100 MHz source, so paths between them are timed as synchronous
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en is held high, so every clock gate passes the clock and every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk clk_reg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {rst_n rst_reg_n scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {met_valid met_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {post_valid post_llr[*] ext_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_load 4 [all_outputs]

set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# scan ports
# the tester gives each scan port 40% of the shift cycle
set_input_delay {*}$core -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# metric link, held by the tester with its functional budget
set_input_delay {*}$core -max 650 [get_ports {met_valid met_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {met_valid met_data[*]}]
set_output_delay {*}$core -max 650 [get_ports met_ready]
set_output_delay {*}$core -min 0 [get_ports met_ready]

# posterior and extrinsic links
set_input_delay {*}$core -max 450 [get_ports {post_valid post_llr[*] ext_ready}]
set_input_delay {*}$core -min 0 [get_ports {post_valid post_llr[*] ext_ready}]
set_output_delay {*}$core -max 450 [get_ports {post_ready ext_valid ext_llr[*] ext_slot[*] ext_pos[*] ext_pass[*]}]
set_output_delay {*}$core -min 0 [get_ports {post_ready ext_valid ext_llr[*] ext_slot[*] ext_pos[*] ext_pass[*]}]

# register port
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports rst_reg_n]
# each reset is asynchronous to its clock and enters a two-flop synchronizer, so only its delay is bounded
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# no hold relation exists at the synchronizer's first stage
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# functional crossings
# with scan_en high every scan flop takes SI, so the D pin behind a crossing between clk and clk_reg
# captures nothing in shift. Its hold is left out and setup keeps the bound. The chains' own crossing
# through the lockup latch ends on SI and stays timed in full.
proc data_pins {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} { lappend found $pin }
  }
  return $found
}
set_false_path -hold -from [get_clocks clk_reg] -to [data_pins clk]
set_false_path -hold -from [get_clocks clk] -to [data_pins clk_reg]
