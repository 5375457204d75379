# sourced by clock_tree.tcl once the tree stands and the srams hang on it, with wires estimated from the
# placement, and again by global_route.tcl with the wires of the first global route (balance_parasitics
# and balance_prefix set by the caller).
# Each sram's clock buffer is moved to the net above it whose arrival brings the sram nearest to the mean
# arrival of the clk registers, or gets delay cells in front of it when it is early. Port registers that
# come late move with their whole branch, which takes its clock from a net higher in the tree, and early
# ones get delay cells in front of their branch as the srams do. A branch whose parent branch moves in the
# same round waits for the next, because the parent's move shifts it too.
set balance_window 15.0
set balance_rounds 6
set delay_cell HB1xp67_ASAP7_75t_L
if {![info exists balance_parasitics]} { set balance_parasitics -placement }
if {![info exists balance_prefix]} { set balance_prefix clkdelay }

set_propagated_clock [all_clocks]
estimate_parasitics $balance_parasitics

# With several corners loaded the caller names the one to balance at in balance_corner.
if {![info exists balance_corner]} { set balance_corner "" }
# A caller with routed nets opens and closes an incremental route around each round's edits, so that the
# estimate after the round reads the moved nets' new routes.
if {![llength [info procs balance_edit_begin]]} { proc balance_edit_begin {} {} }
if {![llength [info procs balance_edit_end]]} { proc balance_edit_end {} {} }

# halfway between the early and the late arrival, as the port budgets' mean takes it; a pin's arrival
# properties span every loaded corner, so with a corner named the arrival of that corner's paths is read
proc arrival {pin} {
  global balance_corner
  if {$balance_corner eq ""} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $balance_corner]} {
    error "no arrival of clk at [get_full_name $pin] at the $balance_corner corner"
  }
  sta::time_sta_ui [dict get $times clk $balance_corner]
}
proc balance_mean {} {
  global balance_corner
  if {$balance_corner eq ""} { return [mean_clock_arrival clk] }
  mean_clock_arrival clk $balance_corner
}

proc pin_arrival {iterm} { arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the pin that sets a register's arrival: the input of the highest tree buffer above it that the tree
# builder's delay buffers, a clock gate or the port drive
proc tap_of {clock_pin} {
  set tap $clock_pin
  while {1} {
    set driver [driver_of [$tap getNet]]
    if {$driver eq ""} { return $tap }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst findITerm CLK] }
    if {![string match clkbuf* [$inst getName]]} { return $tap }
    set tap [$inst findITerm A]
  }
}

# every buffer input and clock gate pin on the way from a tap to the clock port
proc pins_above {tap} {
  set found {}
  set pin $tap
  while {1} {
    set driver [driver_of [$pin getNet]]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set pin [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set pin [$inst findITerm A]
    } else {
      break
    }
    lappend found $pin
  }
  return $found
}

# nets above a tap, nearest first, each with the arrival at its driver's input
proc nets_above {tap} {
  set found {}
  set net [$tap getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    set net [$input getNet]
    lappend found [list $net [pin_arrival $input]]
  }
  return $found
}

set block [ord::get_db_block]

# port registers of the clk domain, the ends of the scan chains too.
# A search frees the path ends of the one before, so each is read at once.
set inputs [get_ports {met_valid met_data* post_valid post_llr* ext_ready scan_in*}]
set outputs [get_ports {met_ready post_ready ext_valid ext_llr* ext_slot* ext_pos* ext_pass* scan_out*}]
set registers {}
foreach {option ports} [list -from $inputs -to $outputs] {
  foreach path [find_timing_paths $option $ports -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[get_property $pin is_port]} continue
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      set clock_pin [$inst findITerm CLK]
      set root [lindex [concat [list $clock_pin] [pins_above $clock_pin]] end]
      set clock_ports [[$root getNet] getBTerms]
      if {[llength $clock_ports] && [[lindex $clock_ports 0] getName] ne "clk"} continue
      lappend registers $inst
    }
  }
}
set registers [lsort -unique $registers]
puts "balance: [llength $registers] port registers"

set inserted 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set mean [balance_mean]
  set taps {}
  foreach inst $registers {
    set pin [$inst findITerm CLK]
    dict lappend taps [tap_of $pin] [pin_arrival $pin]
  }
  foreach inst [macros] {
    set pin [$inst findITerm clk]
    set buffer [[driver_of [$pin getNet]] getInst]
    dict set taps [$buffer findITerm A] [list [pin_arrival $pin]]
  }

  # late branches; one below another late branch waits for the next round
  set late {}
  dict for {tap times} $taps {
    if {[tcl::mathop::+ {*}$times] / [llength $times] - $mean > $balance_window} { lappend late $tap }
  }

  set moved 0
  balance_edit_begin
  dict for {tap times} $taps {
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {abs($offset) <= $balance_window} continue
    set parent_moves 0
    foreach above [pins_above $tap] { if {$above in $late} { set parent_moves 1 } }
    if {$parent_moves} continue
    set tap_name [odb_name [$tap getInst]]/[[$tap getMTerm] getName]
    set tap_arrival [pin_arrival $tap]
    if {$offset > 0} {
      # late: the net above whose arrival is nearest to the wanted one
      set best ""
      foreach entry [nets_above $tap] {
        lassign $entry net time
        set error [expr {abs($time - ($tap_arrival - $offset))}]
        if {$best eq "" || $error < $best_error} { set best $net; set best_error $error }
      }
      if {$best eq "" || $best_error >= abs($offset)} continue
      $tap disconnect
      $tap connect $best
    } else {
      # early: a delay cell in front of the tap, one a round
      set net [$tap getNet]
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] ${balance_prefix}_$inserted]
      lassign [[$tap getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block ${balance_prefix}_net_$inserted]
      $delayed setSigType CLOCK
      $tap disconnect
      $tap connect $delayed
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $delayed
      incr inserted
    }
    incr moved
    puts [format "balance round %d: %s %+.1f ps from the mean" $round $tap_name $offset]
  }
  balance_edit_end
  estimate_parasitics $balance_parasitics
  if {!$moved} break
}

# a move leaves the delay buffers below the old tap driving nothing
set removed 0
set dead 1
balance_edit_begin
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![regexp {^(delaybuf|clkdelay)_} [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set dead 1
  }
}
balance_edit_end
estimate_parasitics $balance_parasitics
set mean [balance_mean]
foreach inst [macros] {
  puts [format "balance: %s clock %+.1f ps from the mean of %.1f ps" [odb_name $inst] \
    [expr {[pin_arrival [$inst findITerm clk]] - $mean}] $mean]
}
set offsets [lmap inst $registers { expr {[pin_arrival [$inst findITerm CLK]] - $mean} }]
puts [format "balance: %d port registers from %+.1f to %+.1f ps of the mean" [llength $registers] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts "balance ($balance_parasitics): $inserted delay cells, $removed unloaded delay buffers removed"
