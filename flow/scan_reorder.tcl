# sourced by clock_tree.tcl once the tree stands and the balance is done.
# The stitching kept each clock gate's flops together, but the tree builder splits a gate's branch into
# leaves, and a shift path between two leaves carries their skew and cost hold buffers. Within every run of
# a chain's flops behind one clock gate, the flops are regrouped by leaf, latest leaf first, so that each
# step to another leaf goes from a later clock to an earlier one. Ends, lengths and lockup latches stay.
set block [ord::get_db_block]

proc scan_member {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} { return 1 }
  if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} { return 1 }
  if {[string match scan_out_buffer_* [$inst getName]]} { return 1 }
  return 0
}

# the next link of a chain on a net, through its port buffer and any buffer that placement repair added
proc next_link {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[scan_member $iterm]} { return $iterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return ""
}

proc scan_links {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set links {}
  while {1} {
    set iterm [next_link $net]
    if {$iterm eq ""} { error "scan chain $chain breaks after [llength $links] members" }
    set inst [$iterm getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} { break }
    lappend links $iterm
    set output [expr {[string match scan_lockup_* [$inst getName]] ? "Q" : "QN"}]
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL"} { error "[odb_name $inst] drives no scan net" }
  }
  lappend links $iterm
  return $links
}

# the clock gate or port above a flop's leaf
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc leaf_steps {links} {
  set steps 0
  set length 0
  for {set index 1} {$index < [llength $links] - 1} {incr index} {
    set previous [[lindex $links [expr {$index - 1}]] getInst]
    set inst [[lindex $links $index] getInst]
    lassign [$previous getLocation] previous_x previous_y
    lassign [$inst getLocation] x y
    incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr steps }
  }
  return [list $steps $length]
}

proc leaf_order {flops} {
  set leaves {}
  foreach inst $flops { dict lappend leaves [[$inst findITerm CLK] getNet] $inst }
  set keyed {}
  dict for {net members} $leaves {
    set pin [get_pins [[lindex $members 0] getName]/CLK]
    lappend keyed [list [get_property $pin arrival_max_rise] $members]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    set banded {}
    foreach inst [lindex $entry 1] {
      lassign [$inst getLocation] x y
      set band [expr {$y / [dbu 10.0]}]
      lappend banded [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $banded]] { lappend ordered [lindex $item 2] }
  }
  return $ordered
}

set before {0 0}
set after {0 0}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set links [scan_links $chain]
  set length [llength $links]
  set before [lmap total $before step [leaf_steps $links] { expr {$total + $step} }]

  # runs of flops behind one gate, without the chain's first and last flop
  set runs {}
  set run {}
  set run_branch ""
  for {set index 1} {$index < $length - 2} {incr index} {
    set inst [[lindex $links $index] getInst]
    set branch [expr {[string match scan_lockup_* [$inst getName]] ? "" : [clock_branch $inst]}]
    if {$branch ne $run_branch || $branch eq ""} {
      if {[llength $run] > 2} { lappend runs $run }
      set run {}
    }
    set run_branch $branch
    if {$branch ne ""} { lappend run $index }
  }
  if {[llength $run] > 2} { lappend runs $run }

  foreach run $runs {
    set first [lindex $run 0]
    set last [lindex $run end]
    set flops [lmap index $run { [lindex $links $index] getInst }]
    # each flop keeps its own output net, which the next flop's SI then takes
    set outputs {}
    foreach index $run {
      dict set outputs [[lindex $links $index] getInst] [[lindex $links [expr {$index + 1}]] getNet]
    }
    set net [[lindex $links $first] getNet]
    set ordered [leaf_order $flops]
    set follower [lindex $links [expr {$last + 1}]]
    foreach inst $ordered { [$inst findITerm SI] disconnect }
    $follower disconnect
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [dict get $outputs $inst]
    }
    $follower connect $net
  }

  set relinked [scan_links $chain]
  if {[llength $relinked] != $length || [lindex $relinked 0] ne [lindex $links 0] || [lindex $relinked end-1] ne [lindex $links end-1]} {
    error "scan chain $chain changed its length or its ends in the reorder"
  }
  set after [lmap total $after step [leaf_steps $relinked] { expr {$total + $step} }]
}
puts [format "scan reorder: %d chains, %d steps between clock leaves before and %d after, flop to flop %.0f um before and %.0f um after" \
  $chain [lindex $before 0] [lindex $after 0] [um [lindex $before 1]] [um [lindex $after 1]]]
