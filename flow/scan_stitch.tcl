# sourced by global_place.tcl once the cells have positions
set block [ord::get_db_block]
set db [ord::get_db]

set scan_chains 8
set lockup_cell DLLx1_ASAP7_75t_R

# flops by clock domain
# the clk_reg tree is not built yet, so its flops hang directly on the port's net
set register_flops {}
foreach iterm [[[$block findBTerm clk_reg] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $scan_cell} { lappend register_flops $inst }
}
set core_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_cell && $inst ni $register_flops} { lappend core_flops $inst }
}
puts "scan: [llength $core_flops] clk flops, [llength $register_flops] clk_reg flops"

# serpentine order over horizontal bands, so that neighbours in a chain are neighbours on the die.
# Flops behind one clock gate stay together, because each step between two gates' branches carries
# their skew into a shift path and costs hold buffers.
set die [$block getDieArea]
proc serpentine {entries band_height} {
  global die
  set keyed {}
  foreach entry $entries {
    lassign $entry x y item
    set band [expr {int(($y - [$die yMin]) / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}
set groups {}
foreach inst $core_flops {
  dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
}
set centres {}
dict for {net members} $groups {
  set x 0.0
  set y 0.0
  foreach inst $members {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $net]
}
set ordered {}
foreach net [serpentine $centres [dbu 20.0]] {
  lappend ordered {*}[serpentine [lmap inst [dict get $groups $net] {
    concat [$inst getLocation] [list $inst] }] [dbu 10.0]]
}
puts "scan: [dict size $groups] clock branches"

# register flops lead the last chain, which starts near their port
set register_ordered [lmap entry [lsort -integer -index 0 [lmap inst $register_flops {
  list [lindex [$inst getLocation] 0] $inst }]] { lindex $entry 1 }]

# equal lengths, the clk_reg flops counted in the last chain
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($total * ($chain + 1)) / $scan_chains - ($total * $chain) / $scan_chains}]
  if {$chain == $scan_chains - 1} {
    set members [concat $register_ordered [lrange $ordered $start end]]
  } else {
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }
  lappend chains $members
}

# no chain may end on the first stage of a synchronizer, whose output may be metastable
proc first_stage {inst} { string match *sync_meta* [$inst getName] }
set fixed {}
foreach members $chains {
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [first_stage [lindex $members $index]]} { incr index -1 }
  set last [lindex $members end]
  set members [lreplace $members end end [lindex $members $index]]
  lappend fixed [lreplace $members $index $index $last]
}
set chains $fixed

# every scan port gets a buffer of its own at its pin, like the data ports, so that no port
# depends on repair for one
set core [$block getCoreArea]
set port_buffers {}
proc pin_buffer {name port} {
  global block db port_buffer core port_buffers
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 1.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 1.0])}]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $port_buffer 0]] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  return $buffer
}

set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
set enable_buffered [odb::dbNet_create $block ${scan_enable_port}_buffered]
foreach iterm [$enable_net getITerms] {
  $iterm disconnect
  $iterm connect $enable_buffered
}
set buffer [pin_buffer ${scan_enable_port}_buffer $enable_port]
[$buffer findITerm [lindex $port_buffer 1]] connect $enable_net
[$buffer findITerm [lindex $port_buffer 2]] connect $enable_buffered

# the lockup latch holds the last clk_reg flop's data through the high phase of clk_reg
set latch_master [$db findMaster $lockup_cell]
set register_clock [[$block findBTerm clk_reg] getNet]
set tie_nets {}
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in_$chain]
    $port connect $port_net
  }
  set buffer [pin_buffer scan_in_buffer_$chain $port]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm [lindex $port_buffer 1]] connect $port_net
  [$buffer findITerm [lindex $port_buffer 2]] connect $previous
  set previous_clock ""
  set latches 0
  foreach inst $members {
    set clock [expr {$inst in $register_flops ? "clk_reg" : "clk"}]
    if {$previous_clock eq "clk_reg" && $clock eq "clk"} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $register_clock
      set previous [odb::dbNet_create $block scan_lockup_q_$chain]
      [$latch findITerm Q] connect $previous
      incr latches
    }
    set si [$inst findITerm SI]
    set tie [$si getNet]
    if {$tie ne "NULL" && $tie ni $tie_nets} { lappend tie_nets $tie }
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_q_[$inst getId]]
      [$inst findITerm QN] connect $previous
    }
    set previous_clock $clock
  }

  # the rtl ties scan_out low, so each port leaves the tie net for a buffer on the chain's end.
  # The tie net may carry a port's name, which would give that port a second driver in the netlist.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  if {[string match scan_out* [$tie getName]]} { $tie rename scan_out_tie }
  set out_net [odb::dbNet_create $block scan_out_$chain]
  $port connect $out_net
  set buffer [pin_buffer scan_out_buffer_$chain $port]
  [$buffer findITerm [lindex $port_buffer 1]] connect $previous
  [$buffer findITerm [lindex $port_buffer 2]] connect $out_net
  puts $report [format "chain %d: %d flops, %d lockup latch, first %s, last %s" $chain [llength $members] $latches \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# ties and their nets that no pin uses any more
set removed 0
foreach net $tie_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
  }
  if {$loads} continue
  foreach inst $drivers {
    if {![string match TIE* [[$inst getMaster] getName]]} { error "[$net getName] lost its loads but is driven by [$inst getName]" }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
# global_connect passes over dont_touch cells, so the new buffers take their supplies first
global_connect
foreach inst $port_buffers { $inst setDoNotTouch 1 }
puts "scan: [llength $chains] chains stitched, $removed ties removed, [llength $port_buffers] scan port buffers"
puts [exec cat $reports/scan_chains.txt]
