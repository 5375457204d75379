source flow/backend.tcl

read_corner_libraries
read_db $build/7_cts.odb
read_tree_constraints
keep_flop_sizes
backend_parasitics
estimate_parasitics -placement

# setup binds at the slow corner and hold at the fast one, and both corners are loaded
repair_design
repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -repair_tns 100
# hold repair buffers an input at the port itself, which the port buffers' dont_touch forbids
set port_buffers [lmap inst [[ord::get_db_block] getInsts] { if {[$inst isDoNotTouch]} { set inst } else continue }]
foreach inst $port_buffers { $inst setDoNotTouch 0 }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent
foreach inst $port_buffers { $inst setDoNotTouch 1 }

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
