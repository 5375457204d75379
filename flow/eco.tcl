source flow/backend.tcl

read_corner_libraries
read_db $build/10_route.odb
read_tree_constraints
keep_flop_sizes
foreach corner $corner_names { read_spef -corner $corner $build/10_route.spef }
set block [ord::get_db_block]

# Each cell of swapped (instance to its old master) whose output net misses a limit that checks names
# (options of report_check_types) takes its old cell back; returns the swaps that stand.
proc eco_take_back {swapped checks label} {
  tee -variable limits -quiet [list report_check_types {*}$checks -violators]
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $limits] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    if {![llength $driver]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![dict exists $swapped $inst]} continue
    puts "$label: [$inst getName] back to [[dict get $swapped $inst] getName], its net misses a limit"
    $inst swapMaster [dict get $swapped $inst]
    dict unset swapped $inst
  }
  return $swapped
}

# the port registers' clock arrivals, before any data path is judged
source flow/port_balance.tcl

# The ECO keeps every footprint, so no wire changes and nothing is routed again. In run r12 repair_design
# resized one buffer for a slew miss, and the router then found no access point on a neighbour's pin
# (DRT-1231) and stopped the stage.

# a driver whose net still misses the slew limit takes the next lower Vt of its cell, twice at most.
# Footprint and pins are the same. In run r10 a BUFx10 with 95 loads stayed 3.4 ps over, which
# repair_design, judging by estimated wires, did not see, and the LVT cell left 0.05 ps.
set swapped 0
foreach step {{_R$ _L} {_L$ _SL}} {
  tee -variable slews -quiet {report_check_types -max_slew -violators}
  set drivers {}
  foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slews] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {$inst ni $drivers} { lappend drivers $inst }
  }
  foreach inst $drivers {
    set faster [[ord::get_db] findMaster [regsub [lindex $step 0] [[$inst getMaster] getName] [lindex $step 1]]]
    if {$faster eq "NULL" || $faster eq [$inst getMaster]} continue
    $inst swapMaster $faster
    incr swapped
  }
}
puts "eco: $swapped swaps to a lower Vt"
report_check_types -max_slew -violators

# Setup: the cells of each path that misses the margin at the slow corner take the next lower Vt, one
# step a round, by swapMaster as above. repair_timing -sequence vt_swap is not used: in run r12 it met
# setup with 62 swaps, but the resizer routed the nets of the swapped cells again globally and left 144
# loaded nets with no wires. Registers, clock-tree cells, hold buffers and the dont_touch port buffers
# keep their cells, so no clock arrival moves.
set eco_setup_margin 10
set eco_rounds 8
proc eco_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$inst isDoNotTouch]} { return 0 }
  if {[regexp {^(hold|clkbuf|clkload|delaybuf|clkbuf_near)} [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}
proc eco_faster {master} {
  set name [$master getName]
  foreach {from to} {_R$ _L _L$ _SL} {
    if {[regexp $from $name]} { return [[ord::get_db] findMaster [regsub $from $name $to]] }
  }
  return NULL
}
set block [ord::get_db_block]
array set eco_swapped {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {![llength $ends]} break
  set chosen {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst in $chosen || ![eco_candidate $inst]} continue
      if {[eco_faster [$inst getMaster]] eq "NULL"} continue
      lappend chosen $inst
    }
  }
  if {![llength $chosen]} break
  foreach inst $chosen {
    set from [[$inst getMaster] getName]
    $inst swapMaster [eco_faster [$inst getMaster]]
    set eco_swapped([$inst getName]) $from
  }
  puts "eco: setup round $round, [llength $ends] endpoints under $eco_setup_margin ps, [llength $chosen] swaps"
  report_worst_slack -max
}

# a swap that leaves a hold miss behind it is taken back
set ends [find_timing_paths -path_delay min -group_path_count 400 -endpoint_path_count 1 -slack_max 0]
set undone 0
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![info exists eco_swapped([$inst getName])]} continue
    $inst swapMaster [[ord::get_db] findMaster $eco_swapped([$inst getName])]
    unset eco_swapped([$inst getName])
    incr undone
  }
}
puts "eco: [array size eco_swapped] cells keep a lower Vt for setup, $undone swaps taken back for hold"
report_worst_slack -max
report_worst_slack -min

# Hold: on each path under the margin at either corner, a BUFx2 takes the delay cell HB2xp67 of its Vt,
# which has its outline, an input pin that covers the BUFx2's and an output pin within the BUFx2's. The
# swap stands only where every via that lands on the cell's pins from M1 lies inside the new cell's pins,
# so no wire changes. In run r13 the routed wires took the write data of an SRAM from the global-route
# repair's 20 ps of hold to -0.4 ps at FF. An ECO that inserted buffers and routed their nets again made
# the router route the whole block (over 33 GB), which the ECO stage cannot afford.
set eco_hold_margin 5

# the points of the vias from M1 that land inside the cell's outline
proc eco_m1_vias {net inst} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set box [$inst getBBox]
  set found {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      continue
    }
    if {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
    } else continue
    if {[[$via getBottomLayer] getName] ne "M1"} continue
    lassign $point x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend found $point
    }
  }
  return $found
}

# every point lies inside one of the pin's shapes on M1
proc eco_pin_covers {iterm points} {
  foreach point $points {
    lassign $point x y
    set inside 0
    foreach {layer rect} [join [$iterm getGeometries]] {
      if {[$layer getName] ne "M1"} continue
      if {$x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]} { set inside 1; break }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

set hold_ends [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $eco_hold_margin]
puts "eco: [llength $hold_ends] hold endpoints under $eco_hold_margin ps"
set delay_cells {}
foreach end $hold_ends {
  set done 0
  foreach pin [lreverse [[$end path] pins]] {
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] - vt] || ![eco_candidate $inst]} continue
    set slower [[ord::get_db] findMaster HB2xp67_ASAP7_75t_$vt]
    if {$slower eq "NULL"} continue
    set vias {}
    foreach name {A Y} { dict set vias $name [eco_m1_vias [[$inst findITerm $name] getNet] $inst] }
    set old [$inst getMaster]
    $inst swapMaster $slower
    if {[eco_pin_covers [$inst findITerm A] [dict get $vias A]] && [eco_pin_covers [$inst findITerm Y] [dict get $vias Y]]} {
      puts "eco: [$inst getName] to [$slower getName] for [get_full_name [$end pin]]"
      dict set delay_cells $inst $old
      set done 1
      break
    }
    $inst swapMaster $old
  }
  if {!$done} { puts "eco: no buffer on the hold path to [get_full_name [$end pin]] could take a delay cell" }
}
# a delay cell whose net then misses the slew or capacitance limit takes its BUFx2 back
set delay_cells [eco_take_back $delay_cells {-max_slew -max_capacitance} eco]
puts "eco: [dict size $delay_cells] buffers became delay cells for hold"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

save_stage 10_eco
