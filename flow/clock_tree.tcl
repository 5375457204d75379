source flow/backend.tcl

read_libraries
foreach lib [kit_libs $slow_corner {L}] { read_liberty $lib }
read_db $build/6_dpl.odb
read_flow_constraints
keep_flop_sizes
backend_parasitics
set block [ord::get_db_block]

# the tree builder would give the srams a macro tree of their own, clocked well ahead of the flops,
# so their clock pins leave the net now and join the register tree once it stands
set sram_clocks {}
foreach inst [macros] {
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $pin [$pin getNet]]
  $pin disconnect
}

# without obstruction awareness leaf buffers landed on the srams and were legalized beside them, up to
# 53 um from their registers (90 ps of clock slew at TT)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -obstruction_aware

# each sram gets a buffer of its own at its clock pin, driven from the net that feeds the nearest leaf
# buffer of the register tree, so that it sees about the arrival of the registers. A leaf net itself
# would add the leaf's whole cluster and the wire to the pin, which put the srams 130 ps late.
proc leaf_buffers {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      # the tree builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[leaf_buffers $output] }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set drives_register 1
    }
  }
  if {$drives_register} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
    }
  }
  return $leaves
}
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach entry $sram_clocks {
  lassign $entry pin net
  set leaves [leaf_buffers $net]
  if {![llength $leaves]} { error "no leaf buffer of [$net getName] drives a register" }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    if {![regexp {^(BUF|HB)} [[$leaf getMaster] getName]]} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  if {$best eq ""} { error "no leaf buffer found for [odb_name [$pin getInst]]" }
  set name [string map {. _ [ _ ] _} [odb_name [$pin getInst]]]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set clock_net [odb::dbNet_create $block clk_sram_$name]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  puts [format "%s clk from the input of %s, %.1f um away" [odb_name [$pin getInst]] [odb_name $best] [um $best_distance]]
}

source flow/clock_balance.tcl

detailed_placement
check_placement -verbose
check_supplies

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
stage_report 7_cts
save_stage 7_cts
