source flow/backend.tcl

read_corner_libraries
read_db $build/8_repair.odb
read_tree_constraints
keep_flop_sizes
backend_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

# The scan_en tree is static in both modes, so no timing repair speeds its branches up, and the 15%
# slew margin of the repair below is all that keeps them from the limit. In run r16 the branch of 42
# loads that place14886 drives stood at 259.9 ps at SS with the global-route estimate and ended at
# 316.2 ps against 320 ps at sign-off, a rise of 22%. Every net of the tree is repaired again with a
# margin of 25%, so that a branch at its bound of 240 ps that rises by as much ends near 292 ps.
set static_slew_margin 25
proc port_tree_nets {port} {
  set block [ord::get_db_block]
  set nets {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend queue [$out getNet] }
      }
    }
  }
  return $nets
}
proc tree_slews {nets} {
  set result {}
  foreach net $nets {
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [odb_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    lappend result [odb_name $net] $worst
  }
  return $result
}
proc report_tree_slews {title nets} {
  set slews [tree_slews $nets]
  set sorted [lsort -real -decreasing -stride 2 -index 1 $slews]
  puts "$title: [llength $nets] nets, worst [join [lmap {n s} [lrange $sorted 0 11] {format "%s %.1f" $n $s}] {, }]"
}
proc repair_static_slew {} {
  global scan_enable_port static_slew_margin
  set nets [port_tree_nets $scan_enable_port]
  report_tree_slews "$scan_enable_port tree before" $nets
  with_port_buffers_free {
    foreach net $nets {
      rsz::repair_net_cmd [sta::find_net [odb_name $net]] 0 $static_slew_margin 0
    }
  }
  set nets [port_tree_nets $scan_enable_port]
  report_tree_slews "$scan_enable_port tree after" $nets
}

# no -allow_congestion, so any overflow stops the stage
global_route -congestion_report_file $reports/9_grt.congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The tree stage balances the port registers' branches with wires estimated from the placement. In run
# r22 that left the scan chain end g_engine[2].u_llr_lane.alpha_norm[29] at +13.8 ps from the mean
# arrival at SS on the global-route database; the wires of the global route put it at +30.4 ps and the
# extracted final database at +37.5 ps, against the 30 ps limit. The branches are balanced again here
# at the slow corner with the routed wires, and each round's moves are routed incrementally before the
# next estimate. Routing the whole design again instead moved untouched branches by up to 20 ps a round
# on the trial build of commit b28f0ff, so the rounds did not settle. Nets made or removed in an
# incremental route left the estimator in a state that the repairs below refused (EST-0104,
# inconsistent parasitics state); an estimate from the placement between the route and the next
# estimate from the routes clears it.
set balance_parasitics -global_routing
set balance_corner [lindex $corner_names 0]
set balance_prefix clkdelay_grt
proc balance_edit_begin {} { global_route -start_incremental }
proc balance_edit_end {} {
  global_route -end_incremental
  estimate_parasitics -placement
}
source flow/clock_balance.tcl

# repair against the routed estimate, rerouting only what moved
global_route -start_incremental
# extraction of run r09 read up to 8% more slew than this estimate on a dozen long nets
with_port_buffers_free { repair_design -slew_margin 15 }
repair_static_slew
with_extrinsic_margin $setup_margin {
  repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -repair_tns 100
}
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_grt_incremental.congestion

# The repair above sees the routes of the first global route, and the incremental route then routes
# again what the repairs touched. In run r18 it left g_engine[2].lane_gamma[2], an INVx1 over 24 fF of
# wire, at 409 ps at SS at the end of this stage (336.5 ps routed, limit 320 ps), and no later stage
# may change a footprint. So the design is repaired again against the routes that the incremental
# route drew, with a setup and hold repair in the same pass, until no slew or capacitance violation is
# left or three passes have run.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -global_routing
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "global route pass $pass: $violations slew and capacitance violations"
  if {!$violations} break
  global_route -start_incremental
  with_port_buffers_free { repair_design -slew_margin 15 }
  with_extrinsic_margin $setup_margin {
    repair_timing -setup -setup_margin $setup_margin -max_buffer_percent $max_buffer_percent -repair_tns 100
  }
  repair_hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_grt_incremental_$pass.congestion
}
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
