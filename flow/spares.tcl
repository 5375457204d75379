source flow/common.tcl
source flow/view_keepout.tcl

read_libraries
read_db $build/5_gpl.odb
read_flow_constraints
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# island cells over two rows, split where the first row reaches half the width
set masters {}
set total 0
foreach {kind name} $spare_cells {
  set master [$db findMaster ${name}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "no spare master ${name}_ASAP7_75t_R" }
  lappend masters $kind $master
  incr total [$master getWidth]
}
set layout {{} {}}
set widths {0 0}
foreach {kind master} $masters {
  set row [expr {[lindex $widths 0] < $total / 2 ? 0 : 1}]
  lset layout $row [concat [lindex $layout $row] [list $kind $master]]
  lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$widths]

# rows by their lower edge, each a list of {x0 x1 orientation}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

# areas no island may touch: the keep-out, the corridor, the macro halos and the port buffers' band
set clearance [dbu $spare_clearance]
set halo [dbu $macro_row_halo]
set band [dbu $spare_edge_band]
set excluded {}
foreach box [list [keepout_box $block] [corridor_box $block]] {
  lassign $box x0 y0 x1 y1
  lappend excluded [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
}
foreach inst [macros] {
  set box [$inst getBBox]
  lappend excluded [list [expr {[$box xMin] - $halo - $clearance}] [expr {[$box yMin] - $halo - $clearance}] \
    [expr {[$box xMax] + $halo + $clearance}] [expr {[$box yMax] + $halo + $clearance}]]
}
set inner [list [expr {[$core xMin] + $band}] [expr {[$core yMin] + $band}] [expr {[$core xMax] - $band}] [expr {[$core yMax] - $band}]]

# fixed cells by row, to which the islands are added as they are placed
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc free_span {y x0 x1} {
  global rows taken
  if {![dict exists $rows $y]} { return 0 }
  set inside 0
  foreach row [dict get $rows $y] {
    lassign $row rx0 rx1
    if {$x0 >= $rx0 && $x1 <= $rx1} { set inside 1; break }
  }
  if {!$inside} { return 0 }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span sx0 sx1
      if {$x0 < $sx1 && $x1 > $sx0} { return 0 }
    }
  }
  return 1
}

proc island_fits {x y} {
  global island_width row_height excluded inner
  set x1 [expr {$x + $island_width}]
  set y1 [expr {$y + 2 * $row_height}]
  lassign $inner ix0 iy0 ix1 iy1
  if {$x < $ix0 || $y < $iy0 || $x1 > $ix1 || $y1 > $iy1} { return 0 }
  foreach box $excluded {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { return 0 }
  }
  expr {[free_span $y $x $x1] && [free_span [expr {$y + $row_height}] $x $x1]}
}

# the free place nearest to a point, on the site grid, within reach
proc island_place {cx cy reach} {
  global row_ys site_width island_width core
  set steps [expr {$reach / $site_width}]
  set best {}
  set best_distance ""
  set left [expr {$cx - $island_width / 2}]
  foreach y $row_ys {
    set dy [expr {abs($y - $cy)}]
    if {$dy > $reach} continue
    for {set step -$steps} {$step <= $steps} {incr step} {
      set x [expr {[$core xMin] + $site_width * (($left - [$core xMin]) / $site_width + $step)}]
      set distance [expr {$dy + abs($x - $left)}]
      if {$best_distance ne "" && $distance >= $best_distance} continue
      if {[island_fits $x $y]} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

set island 0
set purposes {}
proc island_make {x y purpose} {
  global block layout rows taken island purposes row_height spare_prefix
  set tie_net [odb::dbNet_create $block ${spare_prefix}${island}_low]
  set instances {}
  foreach row {0 1} {
    set row_y [expr {$y + $row * $row_height}]
    set orientation [lindex [lindex [dict get $rows $row_y] 0] 2]
    set cursor $x
    foreach {kind master} [lindex $layout $row] {
      set inst [odb::dbInst_create $block $master ${spare_prefix}${island}_$kind]
      $inst setOrient $orientation
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      lappend instances $inst
      incr cursor [$master getWidth]
    }
    dict lappend taken $row_y [list $x $cursor]
  }
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT" || [string match *_tie [$inst getName]]} { $iterm connect $tie_net }
    }
  }
  lappend purposes [list $island [um $x] [um $y] $purpose]
  incr island
  return $instances
}

# islands beside each extrinsic field, the units and on the grid
set spares {}
set reach [dbu $spare_target_reach]
set targets {}
foreach engine {0 1 2 3} {
  foreach field {0 1} {
    set points {}
    foreach inst [$block getInsts] {
      if {![regexp {^g_engine\[([0-9])\]\.u_llr_lane\.extrinsic\[([0-9]+)\]} [odb_name $inst] -> e bit]} continue
      if {$e != $engine || $bit / 6 != $field} continue
      lappend points [$inst getLocation]
    }
    if {[llength $points] != 6} { error "lane $engine field $field has [llength $points] extrinsic registers" }
    lappend targets [list "lane $engine field $field" $points]
  }
}
foreach unit $spare_units {
  set points [lmap inst [$block getInsts] { expr {[string match $unit.* [odb_name $inst]] ? [$inst getLocation] : [continue]} }]
  if {![llength $points]} { error "no cell of $unit" }
  lappend targets [list $unit $points]
}
foreach target $targets {
  lassign $target purpose points
  set cx [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set place [island_place $cx $cy $reach]
  if {![llength $place]} { error "no room for a spare island within $spare_target_reach um of $purpose" }
  lappend spares {*}[island_make {*}$place $purpose]
}

set pitch [dbu $spare_pitch]
set grid_reach [dbu $spare_grid_reach]
set grid_missed 0
for {set cy [expr {[$core yMin] + $pitch / 2}]} {$cy < [$core yMax]} {incr cy $pitch} {
  for {set cx [expr {[$core xMin] + $pitch / 2}]} {$cx < [$core xMax]} {incr cx $pitch} {
    set place [island_place $cx $cy $grid_reach]
    if {![llength $place]} { incr grid_missed; continue }
    lappend spares {*}[island_make {*}$place grid]
  }
}

# global_connect passes over dont_touch cells, so the supplies come first
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }

set area 0.0
foreach inst $spares { set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}] }
set logic 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW} && ![is_spare $inst] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr logic }
}
set channel [open $reports/5_spares.islands w]
foreach entry $purposes { puts $channel [format "%s%d %.3f %.3f %s" $spare_prefix {*}$entry] }
close $channel
puts [format "spares: %d islands (%d on the grid, %d grid points without room), %d cells, %.1f um2, %.2f%% of %d logic cells" \
  $island [expr {$island - [llength $targets]}] $grid_missed [llength $spares] $area [expr {100.0 * [llength $spares] / $logic}] $logic]

check_supplies 0
estimate_parasitics -placement
stage_report 5_spares
save_stage 5_spares
layout_image 5_spares
