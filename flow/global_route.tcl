source flow/backend.tcl

read_corner_libraries
read_db $build/8_repair.odb
read_tree_constraints
keep_flop_sizes
backend_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# no -allow_congestion, so any overflow stops the stage
global_route -congestion_report_file $reports/9_grt.congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair against the routed estimate, rerouting only what moved
global_route -start_incremental
# extraction of run r09 read up to 8% more slew than this estimate on a dozen long nets
with_port_buffers_free { repair_design -slew_margin 15 }
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -repair_tns 100
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_grt_incremental.congestion
check_placement -verbose
check_supplies

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_report 9_grt
save_stage 9_grt
layout_image 9_grt
