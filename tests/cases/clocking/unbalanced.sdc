set_units -time ps -capacitance fF
source /opt/signoff/sdc.tcl

create_clock -name clk -period 1250 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

set core [at_mean_arrival clk]
set_input_delay {*}$core 100 [get_ports {en d}]
set_output_delay {*}$core 100 [get_ports q]
