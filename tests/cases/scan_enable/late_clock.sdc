set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 1 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in en d[*]}]

set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports {scan_in en d[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in en d[*]}]
set_output_delay {*}$core -max 4000 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
