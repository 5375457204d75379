source flow/backend.tcl

read_corner_libraries
read_db $build/7_cts.odb
read_tree_constraints
keep_flop_sizes
backend_parasitics
estimate_parasitics -placement

# setup binds at the slow corner and hold at the fast one, and both corners are loaded
with_port_buffers_free { repair_design }
with_extrinsic_margin $setup_margin {
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -repair_tns 100
}
repair_hold

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
stage_report 8_repair
save_stage 8_repair
congestion_report 8_repair
layout_image 8_repair
