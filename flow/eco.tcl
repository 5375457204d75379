source flow/backend.tcl

read_corner_libraries
read_db $build/10_route.odb
read_tree_constraints
keep_flop_sizes
foreach corner $corner_names { read_spef -corner $corner $build/10_route.spef }
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# every net's pins and every cell's master, to find what the repairs touch; a new cell counts as resized
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
proc resized {inst} {
  upvar #0 master_before before
  set name [$inst getName]
  expr {![info exists before($name)] || $before($name) ne [[$inst getMaster] getName]}
}
array set pins_before {}
foreach net [$block getNets] { set pins_before([$net getName]) [net_pins $net] }
array set master_before {}
foreach inst [$block getInsts] { set master_before([$inst getName]) [[$inst getMaster] getName] }

# only new and resized cells move in legalization
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed [$inst getName]
  }
}

# slew and capacitance against the extracted wires, which some long nets miss by up to 25 ps
with_port_buffers_free { repair_design }

foreach inst [$block getInsts] {
  if {[resized $inst]} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# a net whose pins changed, or that reaches a new or resized cell, is routed afresh
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[resized [$iterm getInst]]} { set changed 1 }
  }
  if {!$changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/10_eco.congestion
check_placement -verbose

# alone on the machine, the router takes all but one of its cores
if {$rerouted} {
  set_thread_count 14
  detailed_route -output_drc $reports/10_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
}

# a driver whose net still misses the slew limit takes the next lower Vt of its cell, twice at most.
# Footprint and pins are the same, so no wire changes. In run r10 a BUFx10 with 95 loads stayed 3.4 ps
# over, which repair_design, judging by estimated wires, did not see, and the LVT cell left 0.05 ps.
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

# setup against the extracted wires, by a lower Vt alone, so again no wire changes. Run r11 reached
# global route 60 ps short on engine 2's reversal-buffer read, behind hold buffers of the tree stage.
# the hold buffers keep their delay
report_worst_slack -max
set_dont_use [get_lib_cells -quiet {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_SL}]
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin
report_worst_slack -max
report_worst_slack -min

save_stage 10_eco
