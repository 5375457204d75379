# sourced by clock_tree.tcl once the tree stands and the srams hang on it.
# Each sram's clock buffer is moved to the net above it whose arrival brings the sram nearest to the mean
# arrival of the clk registers, or gets delay cells in front of it when it is early.
set balance_window 15.0
set balance_rounds 4
set delay_cell HB1xp67_ASAP7_75t_L

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} { get_property $pin arrival_max_rise }

proc pin_arrival {iterm} { arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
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
set inserted 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set mean [mean_clock_arrival clk]
  set taps {}
  foreach inst [macros] {
    set pin [$inst findITerm clk]
    set buffer [[driver_of [$pin getNet]] getInst]
    dict set taps [$buffer findITerm A] [list [pin_arrival $pin]]
  }

  set moved 0
  dict for {tap times} $taps {
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    if {abs($offset) <= $balance_window} continue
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
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clkdelay_$inserted]
      lassign [[$tap getInst] getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set delayed [odb::dbNet_create $block clkdelay_net_$inserted]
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
  estimate_parasitics -placement
  if {!$moved} break
}
set mean [mean_clock_arrival clk]
foreach inst [macros] {
  puts [format "balance: %s clock %+.1f ps from the mean of %.1f ps" [odb_name $inst] \
    [expr {[pin_arrival [$inst findITerm clk]] - $mean}] $mean]
}
puts "balance: $inserted delay cells"
