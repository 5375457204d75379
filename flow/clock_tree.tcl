source flow/backend.tcl

read_libraries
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

# the tree builder delays every branch to the depth of the doubly gated engine registers, so the gates
# that set that depth go from ICGx1 RVT to ICGx2 LVT, which took about 40 ps off the mean arrival at SS
set gate_cell [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} { $inst swapMaster $gate_cell }
}

# the builder keeps its buffers off the srams by itself (it reports -obstruction_aware as obsolete)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets

# the tree builder places a leaf from the sub-regions of its h-tree and then pushes it off the srams, which put
# leaves of u_prior.bus_clk on the far side of two srams, 50 to 75 um from their registers (79 ps of clock
# slew at TT). Registers beyond leaf_reach of their driver get a buffer beside them at the driver's level.
set leaf_reach 30.0
set group_spacing 10.0

proc register_groups {sinks spacing} {
  set groups {}
  foreach sink $sinks {
    lassign $sink - x y
    set merged [list $sink]
    set kept {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign $member - mx my
        if {abs($mx - $x) + abs($my - $y) <= $spacing} { set near 1; break }
      }
      if {$near} { lappend merged {*}$group } else { lappend kept $group }
    }
    set groups [concat $kept [list $merged]]
  }
  return $groups
}

set spacing [dbu $group_spacing]
set reach [dbu $leaf_reach]
set leaf_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set sinks {}
  set dummies {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$master isSequential] && ![$master isBlock]} {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      lappend dummies $inst
    } else {
      incr others
    }
  }
  if {$driver eq "" || ![llength $sinks]} continue
  lassign [$driver getLocation] driver_x driver_y
  set far 0
  foreach sink $sinks {
    lassign $sink - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} { set far 1 }
  }
  if {!$far} continue

  set groups [register_groups $sinks $spacing]
  set buffer_driver [regexp {^(BUF|HB)} [[$driver getMaster] getName]]
  foreach group $groups {
    set distance 0
    set sum_x 0
    set sum_y 0
    foreach member $group {
      lassign $member - x y
      set distance [expr {max($distance, abs($x - $driver_x) + abs($y - $driver_y))}]
      incr sum_x $x
      incr sum_y $y
    }
    if {$distance <= $reach} continue
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    # a register's own site is legal ground, unlike the centroid, which may fall on an sram
    set best_offset ""
    foreach member $group {
      lassign $member - x y
      set offset [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$best_offset eq "" || $offset < $best_offset} { set best_offset $offset; set anchor_x $x; set anchor_y $y }
    }
    if {$buffer_driver && [llength $groups] == 1 && !$others} {
      foreach inst [concat [list $driver] $dummies] {
        $inst setLocation $anchor_x $anchor_y
        $inst setPlacementStatus PLACED
      }
      puts [format "leaf %s moved %.1f um to its %d registers" [odb_name $driver] \
        [um [expr {abs($anchor_x - $driver_x) + abs($anchor_y - $driver_y)}]] [llength $group]]
      continue
    }
    if {$buffer_driver} {
      set master [$driver getMaster]
      set source [[$driver findITerm A] getNet]
    } else {
      set master [[ord::get_db] findMaster [lindex $clock_buffers 1]]
      set source $net
    }
    set buffer [odb::dbInst_create $block $master clkbuf_near_$leaf_count]
    $buffer setLocation $anchor_x $anchor_y
    $buffer setPlacementStatus PLACED
    set near_net [odb::dbNet_create $block clknet_near_$leaf_count]
    $near_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $near_net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $near_net
    }
    incr leaf_count
    puts [format "leaf %s: %d registers up to %.1f um away get %s" [odb_name $driver] [llength $group] \
      [um $distance] [$buffer getName]]
  }
}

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
source flow/scan_reorder.tcl

detailed_placement
check_placement -verbose
check_supplies

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency
stage_report 7_cts
save_stage 7_cts
