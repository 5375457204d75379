source flow/common.tcl

read_libraries
read_db $build/5_spares.odb
read_flow_constraints
keep_flop_sizes
keep_placement_vt
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# Every port's buffer is moved beside its pin before the repair, so that the wire between them is short
# and the long nets lie inside the slice, where the timing models time them exactly. Global placement
# is free to put a port buffer anywhere between its pin and its logic: in run r17 it put 79 of the 288
# port nets over 10 um, post_ready's buffer stood 89 um from its pin, and the slow timing model read
# that port 5.5 ps optimistic against the flat netlist. The scan ports' buffers are moved as well.
proc port_buffers_to_pins {} {
  global port_buffer
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster [lindex $port_buffer 0]]
  set width [$master getWidth]
  set height [$master getHeight]
  set moved 0
  set before 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] ne $master || ![$inst isDoNotTouch]} continue
      lassign [$inst getLocation] x y
      set before [expr {max($before, abs($x - $px) + abs($y - $py))}]
      set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
      $inst setLocation $x $y
      incr moved
    }
  }
  set kept [llength [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $master && [$inst isDoNotTouch] && ![is_spare $inst] ? $inst : [continue]} }]]
  if {$moved != $kept} { error "$moved port buffers moved, $kept kept as port buffers" }
  puts [format "port buffers: %d moved to their pins, the farthest had stood %.1f um away" $moved [um $before]]
}
port_buffers_to_pins

# repair runs in a session of its own, because the resizer crashed (SIGSEGV in repair_design) in the
# session that placed by timing and stitched the chains
estimate_parasitics -placement
with_port_buffers_free { repair_design }

# The slew repair buffers a wide select as a chain, which put 630 ps of buffers on the reversal buffer's
# read select at 1.111 ns, so setup is repaired here too, by sizing and buffering on RVT.
with_extrinsic_margin 0 { repair_timing -setup -setup_margin 0 -max_buffer_percent 10 }

# synthesis gives every constant one tie cell, whose net then crossed the die to 132 pins (2 ns of slew)
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation 0.5 [lindex $tie 0]/[lindex $tie 1]
}

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

stage_report 6_dpl
save_stage 6_dpl
congestion_report 6_dpl
layout_image 6_dpl
