source flow/common.tcl

read_libraries
read_db $build/4_scan.odb
read_flow_constraints
keep_flop_sizes

# parasitics
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

global_placement -timing_driven -density $placement_density
source flow/scan_stitch.tcl
estimate_parasitics -placement

# cells are off the rows until legalized, so only their supply nets are checked here
check_supplies 0

stage_report 5_gpl
save_stage 5_gpl
congestion_report 5_gpl
layout_image 5_gpl
