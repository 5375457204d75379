# the monitor's keep-out and its corridor, found from the database and the settings, and the layers on
# which the block's own wires or supplies cross them
# Every stage from the floorplan on and every check take the regions from here: the keep-out is the one
# hard placement blockage that the floorplan stage drew from keepout_size and keepout_center, and the
# corridor runs from its north side to the die's north edge, corridor_width wide about its x center.
proc keepout_box {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  if {[llength $boxes] != 1} { error "expected the keep-out as the one hard placement blockage, found [llength $boxes]" }
  set box [lindex $boxes 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc corridor_box {block} {
  global corridor_width
  lassign [keepout_box $block] x0 y0 x1 y1
  set half [expr {[ord::microns_to_dbu $corridor_width] / 2}]
  set center [expr {($x0 + $x1) / 2}]
  return [list [expr {$center - $half}] $y1 [expr {$center + $half}] [[$block getDieArea] yMax]]
}

# The supply fingers under each M9 strap that crosses the keep-out: finger_count shapes at most of
# finger_width on M7 tracks inside the strap and inside the keep-out less finger_edge, spaced as the
# M7 spacing table wants for that width, from finger_margin above the keep-out's south side to
# finger_margin below its north side. Each is {net x0 y0 x1 y1 strap_x0 strap_x1} in database units.
proc monitor_fingers {block} {
  global finger_layer finger_width finger_count finger_margin finger_edge finger_space
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer $finger_layer]
  set m9 [$tech findLayer M9]
  lassign [keepout_box $block] kx0 ky0 kx1 ky1
  set width [ord::microns_to_dbu $finger_width]
  set half [expr {$width / 2}]
  set edge [ord::microns_to_dbu $finger_edge]
  set space [ord::microns_to_dbu $finger_space]
  set margin [ord::microns_to_dbu $finger_margin]
  set grid [$block findTrackGrid $m7]
  if {$grid eq "NULL"} { error "no $finger_layer tracks" }
  set tracks [$grid getGridX]
  # the finger ends stand on the deck's 32 nm grid for M7 edges across the layer's direction
  set step [ord::microns_to_dbu 0.032]
  set fy0 [expr {$step * (($ky0 + $margin + $step - 1) / $step)}]
  set fy1 [expr {$step * (($ky1 - $margin) / $step)}]
  set fingers {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} continue
        if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1 || [$box yMax] <= $ky0 || [$box yMin] >= $ky1} continue
        set low [expr {max([$box xMin], $kx0 + $edge)}]
        set high [expr {min([$box xMax], $kx1 - $edge)}]
        set placed 0
        set next $low
        foreach track $tracks {
          if {$placed == $finger_count} break
          if {$track - $half < $next || $track + $half > $high} continue
          lappend fingers [list $net [expr {$track - $half}] $fy0 [expr {$track + $half}] $fy1 [$box xMin] [$box xMax]]
          set next [expr {$track + $half + $space}]
          incr placed
        }
        if {!$placed} { error "the $net strap at x [ord::dbu_to_microns [$box xMin]] um leaves no room for a finger in the keep-out" }
      }
    }
  }
  return [lsort -integer -index 1 $fingers]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# empty: the area must hold no cell, as the keep-out must
proc layers_over {block area {empty 1}} {
  set used {}
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [overlaps $box $area]} { dict set used [[$box getTechLayer] getName] 1 }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {![$shape isVia] && [overlaps $shape $area]} { dict set used [[$shape getTechLayer] getName] 1 }
      }
    }
  }
  if {$empty} {
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $area]} { error "[$inst getName] stands in the keep-out" }
    }
  }
  return [lsort [dict keys $used]]
}
