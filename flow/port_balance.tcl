# sourced by eco.tcl on the routed database, with the routed wires' parasitics read at both corners.
# Port registers whose clock arrives more than port_balance_window from their clock's mean arrival at
# the slow corner get the clock cells of their own branch swapped to the next Vt: a late register's to a
# faster one, an early register's to a slower one. Every Vt of a cell has the same outline and pins, so
# no wire changes. The global-route stage balances the port registers with the first global route's
# wires; detailed routing moves them again, and in run r28 the first register of scan chain 0 ended
# +32.4 ps from the mean against the 30 ps of the specification, section Floorplan and clocking.
set port_balance_window 20.0
set port_balance_rounds 8
set port_balance_corner [lindex $corner_names 0]

# the port registers: the first register after each data or scan input and the last before each output
# of either clock. Clock, reset and scan-enable ports are left out, as in the port budgets.
proc port_balance_registers {} {
  set skipped {clk clk_reg rst_n rst_reg_n scan_en}
  set found {}
  foreach port [all_inputs] {
    if {[get_name $port] in $skipped} continue
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      lappend found [get_full_name [$pin instance]]
    }
  }
  foreach port [all_outputs] {
    if {[get_name $port] in $skipped} continue
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[$pin is_top_level_port]} continue
      lappend found [get_full_name [$pin instance]]
    }
  }
  set registers {}
  foreach name [lsort -unique $found] {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lappend registers $inst
  }
  return $registers
}

# {clock seconds} of a register's clock pin at the balance corner, midway between early and late
proc port_balance_arrival {inst} {
  global port_balance_corner
  set pin [get_pins [odb_name $inst]/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set clocks [dict keys $times]
  if {[llength $clocks] != 1 || ![dict exists $times [lindex $clocks 0] $port_balance_corner]} {
    error "[odb_name $inst] is not reached by exactly one clock at the $port_balance_corner corner"
  }
  set clock [lindex $clocks 0]
  list $clock [sta::time_sta_ui [dict get $times $clock $port_balance_corner]]
}

# the clock cells above a register, nearest first, up to and including the first clock gate; the
# branch above a gate is shared by many registers, and the balance at global route set it
proc port_balance_branch {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {![regexp {^(BUF|HB|ICG)} $master]} break
    lappend cells $cell
    if {[string match ICG* $master]} break
    set net [[$cell findITerm A] getNet]
  }
  return $cells
}

# the next Vt of a cell towards faster (-1) or slower (+1), or NULL
proc port_balance_vt {master direction} {
  set order {_R _L _SL}
  set name [$master getName]
  if {![regexp {^(.*)(_R|_L|_SL)$} $name -> stem vt]} { return NULL }
  set index [expr {[lsearch $order $vt] - $direction}]
  if {$index < 0 || $index >= [llength $order]} { return NULL }
  [ord::get_db] findMaster $stem[lindex $order $index]
}

set port_balance_registers [port_balance_registers]
set port_balance_swapped {}
puts "port balance: [llength $port_balance_registers] port registers"
for {set round 0} {$round <= $port_balance_rounds} {incr round} {
  set means {}
  foreach clock {clk clk_reg} { dict set means $clock [mean_clock_arrival $clock $port_balance_corner] }
  set offsets {}
  foreach inst $port_balance_registers {
    lassign [port_balance_arrival $inst] clock arrival
    dict set offsets $inst [expr {$arrival - [dict get $means $clock]}]
  }
  set worst [tcl::mathfunc::max {*}[lmap {inst offset} $offsets { expr {abs($offset)} }]]
  puts [format "port balance round %d: worst %.1f ps from the mean" $round $worst]
  if {$round == $port_balance_rounds} break

  # the port registers below each clock cell of their branches
  set below {}
  foreach inst $port_balance_registers {
    foreach cell [port_balance_branch $inst] { dict lappend below $cell $inst }
  }
  # each register outside the window takes the nearest cell of its branch that has a next Vt its way
  # and under which no port register lies outside the window the other way
  set chosen {}
  dict for {inst offset} $offsets {
    if {abs($offset) <= $port_balance_window} continue
    set direction [expr {$offset > 0 ? -1 : 1}]
    foreach cell [port_balance_branch $inst] {
      if {[dict exists $chosen $cell]} break
      set other 0
      foreach register [dict get $below $cell] {
        if {[dict get $offsets $register] * $direction > $port_balance_window} { set other 1 }
      }
      if {$other} break
      set master [port_balance_vt [$cell getMaster] $direction]
      if {$master eq "NULL"} continue
      puts [format "port balance: %s %+.1f ps, %s from %s to %s" [odb_name $inst] $offset \
        [$cell getName] [[$cell getMaster] getName] [$master getName]]
      if {![dict exists $port_balance_swapped $cell]} { dict set port_balance_swapped $cell [$cell getMaster] }
      $cell swapMaster $master
      dict set chosen $cell 1
      break
    }
  }
  if {![dict size $chosen]} break
}

# a swapped cell whose net then misses the slew limit takes its old cell back (eco_take_back, eco.tcl)
set port_balance_swapped [eco_take_back $port_balance_swapped -max_slew "port balance"]
puts "port balance: [dict size $port_balance_swapped] clock cells changed Vt"
