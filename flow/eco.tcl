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

# no setup repair here: in run r12 repair_timing -sequence vt_swap met setup with 62 swaps, but the
# resizer routed the nets of the swapped cells again globally and left 144 loaded nets with no wires
report_worst_slack -max
report_worst_slack -min

save_stage 10_eco
