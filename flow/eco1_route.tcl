source flow/backend.tcl
source flow/eco1_settings.tcl

# ECO 1, the routing session. The detailed router, given a routed block, takes up every net again and
# moves clock trunks and neighbours whatever their wire type. This session therefore reads the edited
# DEF, holds every net but the ECO's as special wiring and routes the ECO's nets alone; its DEF goes to
# the splice, which takes those nets' wiring from it and nothing else. Reading the .odb instead crashed
# the router once nets had been made special.
set_thread_count $eco1_threads
set in_def $build/eco1_edit.def
set out_def $build/eco1_route.def.tmp
set channel [open $build/eco1_nets.tsv]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set routed_names [lmap line $lines { lindex [split $line "\t"] 0 }]

set began [clock seconds]
foreach lef [kit_lefs $vt_flavors] { read_lef $lef }
read_def $in_def
set block [ord::get_db_block]
puts "eco route: read [file tail $in_def] in [expr {[clock seconds] - $began}] s"

# nets to route
set routed {}
foreach name $routed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in $in_def" }
  if {[$net isSpecial]} { error "$name is a special net" }
  dict set routed $name $net
}

# The router works only near the listed nets: inside windows around their pins, and the rest of the
# die is an obstruction on every routing layer. Fillers, which carry only implant shapes, and the
# held wires outside the windows are dropped from this session, which takes the router from about
# 9 GB to a few.
set margin [dbu 10.0]
set windows {}
dict for {name net} $routed {
  set box [$net getTermBBox]
  lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach box $windows {
    set index 0
    foreach other $result {
      if {[overlap $box $other]} {
        lset result $index [list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
          [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]]
        set merged 1
        break
      }
      incr index
    }
    if {$index == [llength $result]} { lappend result $box }
  }
  set windows $result
}
set channel [open $build/eco1_windows.tsv w]
foreach box $windows { puts $channel [join $box "\t"] }
close $channel
puts "eco route: [llength $windows] windows: [join [lmap box $windows { format {(%.1f %.1f %.1f %.1f)} {*}[lmap value $box { um $value }] }] { }]"

set die [$block getDieArea]
set xs [lsort -integer -unique [concat [$die xMin] [$die xMax] [lmap box $windows { lindex $box 0 }] [lmap box $windows { lindex $box 2 }]]]
set ys [lsort -integer -unique [concat [$die yMin] [$die yMax] [lmap box $windows { lindex $box 1 }] [lmap box $windows { lindex $box 3 }]]]
set outside {}
foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
  set start ""
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set inside 0
    foreach box $windows { if {[overlap [list $x0 $y0 $x1 $y1] $box]} { set inside 1; break } }
    if {!$inside && $start eq ""} { set start $x0 }
    if {$inside && $start ne ""} { lappend outside [list $start $y0 $x0 $y1]; set start "" }
  }
  if {$start ne ""} { lappend outside [list $start $y0 [lindex $xs end] $y1] }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  foreach box $outside { odb::dbObstruction_create $block $layer {*}$box }
}

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { odb::dbInst_destroy $inst; incr fillers }
}
puts "eco route: [llength $outside] obstructions a layer outside the windows, $fillers fillers dropped"


# Each held net becomes special, with every segment, via and patch of its wire as a special shape.
# The path iterator gives segments and vias with their true extents but skips the router's patches,
# which the decoder gives relative to the last point.
proc in_windows {x0 y0 x1 y1} {
  foreach box $::windows {
    if {$x0 <= [lindex $box 2] && [lindex $box 0] <= $x1 && $y0 <= [lindex $box 3] && [lindex $box 1] <= $y1} { return 1 }
  }
  return 0
}
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} return
  set special [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $item]
        if {![in_windows [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} continue
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } elseif {[in_windows [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  # the decoder cannot hand a patch's offsets to Tcl, so they are read from the wire's data, where
  # each patch takes four entries in the order of the decoder's patches
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[llength $offsets]} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set offsets [lassign $offsets offset]
      lassign $offset x1 y1 x2 y2
      if {![in_windows [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]} continue
      odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $routed [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  hold_net $net
  incr held
}
puts "eco route: $held nets held as special wiring, [dict size $routed] to route, [expr {[clock seconds] - $began}] s"

# The router does not hold its wires to the corner spacing of special wiring, so the check after each
# splice finds such faults between an ECO net and a held net. Each comes back in the next round as a
# special shape of the held net over the fault's box, which the router keeps its spacing from.
set widened 0
if {[file exists $build/eco1_blockages.tsv]} {
  set channel [open $build/eco1_blockages.tsv]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] layer_name x0 y0 x1 y1 type nets
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "no layer $layer_name for a fault's shape" }
    set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    set owner ""
    foreach candidate [split $nets " "] {
      set net [$block findNet $candidate]
      if {$net ne "NULL" && [$net isSpecial]} { set owner $net }
    }
    if {$owner eq ""} {
      odb::dbObstruction_create $block $layer {*}$box
    } else {
      set special [lindex [$owner getSWires] 0]
      if {$special eq ""} { set special [odb::dbSWire_create $owner ROUTED] }
      odb::dbSBox_create $special $layer {*}$box NONE
    }
    incr widened
  }
  close $channel
}
puts "eco route: $widened shapes over faults of earlier rounds"

set_routing_layers -signal [join $signal_layers -]
global_route -allow_congestion -verbose
puts "eco route: global route done, [expr {[clock seconds] - $began}] s"
detailed_route -output_drc $reports/eco1_route_drc.rpt -droute_end_iter $eco1_route_iterations -verbose 1
puts "eco route: detailed route done, [expr {[clock seconds] - $began}] s"
# the router's own count can include faults against the shapes over earlier faults, so the check of the
# splice judges the round
set channel [open $reports/eco1_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco route: the router reports $violations violations"

# the kit's LEF has no antenna rules, so this finds nothing unless the rules come into the kit; a
# violation must then be mended by a layer change, because a diode would be a new cell
set violations 0
foreach net [dict values $routed] {
  tee -variable text -quiet [list check_antennas -net [$net getName]]
  if {[regexp {Found (\d+) net violations} $text -> count]} { incr violations $count }
}
if {$violations} { error "$violations antenna violations on the routed nets" }

# every routed net has a wire
foreach {name net} $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "$name has no wire after routing"
  }
}

write_def $out_def
puts "eco route: written in [expr {[clock seconds] - $began}] s"
