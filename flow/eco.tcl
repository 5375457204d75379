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
repair_design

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

save_stage 10_eco
