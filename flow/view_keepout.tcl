# the monitor's keep-out, and the layers on which the block's own wires or supplies cross it
proc keepout_box {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  if {[llength $boxes] != 1} { error "expected the keep-out as the one hard placement blockage, found [llength $boxes]" }
  set box [lindex $boxes 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc layers_over {block area} {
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
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $area]} { error "[$inst getName] stands in the keep-out" }
  }
  return [lsort [dict keys $used]]
}
