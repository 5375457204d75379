source flow/common.tcl

read_libraries
read_db $build/5_gpl.odb
read_flow_constraints
keep_flop_sizes
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# repair runs in a session of its own, because the resizer crashed (SIGSEGV in repair_design) in the
# session that placed by timing and stitched the chains
estimate_parasitics -placement
with_port_buffers_free { repair_design }

# synthesis gives every constant one tie cell, whose net then crossed the die to 132 pins (2 ns of slew)
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 0.5 [lindex $tie 0]/[lindex $tie 1]
}

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

stage_report 6_dpl
save_stage 6_dpl
congestion_report 6_dpl
layout_image 6_dpl
