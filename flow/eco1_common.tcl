# length of a net's routed wire in um, from the centre lines of its segments; dbWire's own length does
# not reach Tcl
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set total 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      if {![$shape isVia]} { incr total [$shape getLength] }
    }
  }
  um $total
}
