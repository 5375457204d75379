source flow/common.tcl

read_libraries
read_db $build/4_scan.odb
read_flow_constraints
keep_flop_sizes
keep_placement_vt

# parasitics
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# the timing-driven passes buffer nets as the repair does, and a flop that drives its port buffer and
# the logic stops them at the kept buffer (RSZ-3006 on met_ready's net)
with_port_buffers_free { global_placement -timing_driven -density $placement_density }
source flow/scan_stitch.tcl
estimate_parasitics -placement

# recursion loops
set loop_flops [get_cells $loop_registers]
set register_master [[ord::get_db] findMaster $loop_register_cell]
foreach cell $loop_flops { [sta::sta_to_db_inst $cell] swapMaster $register_master }
puts "loop registers: [llength $loop_flops] to $loop_register_cell"
foreach {from to} {R L L SL} {
  set stepped 0
  for {set round 0} {$round < $loop_rounds} {incr round} {
    set chosen [dict create]
    foreach path [find_timing_paths -from $loop_flops -to $loop_flops -slack_max $loop_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] || ![string match *_ASAP7_75t_$from $name]} continue
        dict set chosen $inst 1
      }
    }
    if {![dict size $chosen]} break
    foreach inst [dict keys $chosen] {
      set name [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster [regsub "_$from\$" $name _$to]]
    }
    incr stepped [dict size $chosen]
  }
  puts "loop cells: $stepped from $from to $to"
}

# cells are off the rows until legalized, so only their supply nets are checked here
check_supplies 0

stage_report 5_gpl
save_stage 5_gpl
congestion_report 5_gpl
layout_image 5_gpl
