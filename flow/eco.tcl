source flow/backend.tcl

read_corner_libraries
read_db $build/10_route.odb
read_tree_constraints
keep_flop_sizes
foreach corner $corner_names { read_spef -corner $corner $build/10_route.spef }
set block [ord::get_db_block]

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
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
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
      set inst [$block findInst [get_full_name [$pin instance]]]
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
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || ![info exists eco_swapped([$inst getName])]} continue
    $inst swapMaster [[ord::get_db] findMaster $eco_swapped([$inst getName])]
    unset eco_swapped([$inst getName])
    incr undone
  }
}
puts "eco: [array size eco_swapped] cells keep a lower Vt for setup, $undone swaps taken back for hold"
report_worst_slack -max
report_worst_slack -min

save_stage 10_eco
