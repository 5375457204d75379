set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

# clocks
# the core period in ps; the 800 MHz grade reads these constraints with clk_period set to 1250
if {![info exists ::clk_period]} { set ::clk_period 1111 }
create_clock -name clk -period $::clk_period [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en is held low, so every clock gate follows its enable and every scan flop takes D
set_case_analysis 0 [get_ports scan_en]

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

# metric link
set_input_delay {*}$core -max 650 [get_ports {met_valid met_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {met_valid met_data[*]}]
set_output_delay {*}$core -max 650 [get_ports met_ready]
set_output_delay {*}$core -min 0 [get_ports met_ready]

# posterior link
set_input_delay {*}$core -max 450 [get_ports {post_valid post_llr[*]}]
set_input_delay {*}$core -min 0 [get_ports {post_valid post_llr[*]}]
set_output_delay {*}$core -max 450 [get_ports post_ready]
set_output_delay {*}$core -min 0 [get_ports post_ready]

# extrinsic link
set_input_delay {*}$core -max 450 [get_ports ext_ready]
set_input_delay {*}$core -min 0 [get_ports ext_ready]
set_output_delay {*}$core -max 450 [get_ports {ext_valid ext_llr[*] ext_slot[*] ext_pos[*] ext_pass[*]}]
set_output_delay {*}$core -min 0 [get_ports {ext_valid ext_llr[*] ext_slot[*] ext_pos[*] ext_pass[*]}]

# register port
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# scan ports
# the chains are idle in functional mode, so the scan ports take the budget of the LDPC links
# Chain 7 starts at the clk_reg flops, so its input counts from clk_reg. Counted from clk, the crossing
# bound would take in the core tree's latency through the reference register (561 ps at 1.111 ns).
set_input_delay {*}$core -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$register -max 450 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports rst_reg_n]
# each reset is asynchronous to its clock and enters a two-flop synchronizer, so only its delay is bounded
set_max_delay $::clk_period -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
# no hold relation exists at the synchronizer's first stage
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

# clock crossings
# clk and clk_reg are asynchronous and every crossing ends on a synchronizer or on data that a synchronized request qualifies, so only the delay is bounded
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_max_delay $::clk_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
