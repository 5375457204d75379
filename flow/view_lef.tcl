source flow/views.tcl
source flow/view_keepout.tcl

# the final database, or another stage's for a trial of the writer
read_db [expr {[info exists ::env(LEF_DB)] ? $::env(LEF_DB) : "$build/10_final.odb"}]
set block [ord::get_db_block]

# the block fills every layer up to M9 with signals or supplies, so each occupied layer is one obstruction
# and the top reaches only the pins
write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp

# access for the thermal and process monitor
# The obstructions are cut from the settings and the queried keep-out, not from what the router used:
# M1 to M7 (keepout_layers) open over the keep-out and M5 and M7 (corridor_layers) over the corridor
# too; a layer without wires, the implants, opens over the keep-out, where the block has no cell; M8,
# M9 and the cut layers keep their whole obstruction. The M7 fingers become shapes of the VDD and VSS
# pins. The database must agree: no wire or supply shape of the block on an opened layer in an opened
# region, and the fingers drawn by the grid stage exactly where the settings put them.
set keepout [keepout_box $block]
set corridor [corridor_box $block]
set tech [ord::get_db_tech]
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} { lappend routing [$layer getName] }
}

set used [layers_over $block $keepout]
set wrong [lmap layer $used { expr {$layer in $keepout_layers && $layer ne $finger_layer ? $layer : [continue]} }]
if {[llength $wrong]} { error "the block draws on [join $wrong { }] over the keep-out, which the abstract opens" }
set wrong [lmap layer [layers_over $block $corridor 0] { expr {$layer in $corridor_layers ? $layer : [continue]} }]
if {[llength $wrong]} { error "the block draws on [join $wrong { }] in the corridor, which the abstract opens" }

set fingers [monitor_fingers $block]
set drawn {}
set m7 [$tech findLayer $finger_layer]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || ![overlaps $box $keepout]} continue
      lappend drawn [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set wanted [lsort [lmap finger $fingers { lrange $finger 0 4 }]]
if {[lsort $drawn] ne $wanted} { error "the $finger_layer supply shapes in the keep-out are not the fingers of the settings: [llength $drawn] drawn, [llength $wanted] wanted" }

proc um_text {value} { format %g [ord::dbu_to_microns $value] }
proc rect {box} { return "RECT  [join [lmap value $box { um_text $value }] { }] ;" }
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
lassign $keepout x0 y0 x1 y1
lassign $corridor c0 - c1 -
set outline [rect [list $left $bottom $right $top]]
set frame [list [list $left $bottom $right $y0] [list $left $y0 $x0 $y1] [list $x1 $y0 $right $y1] [list $left $y1 $right $top]]
set open_corridor [list [list $left $bottom $right $y0] [list $left $y0 $x0 $y1] [list $x1 $y0 $right $y1] \
  [list $left $y1 $c0 $top] [list $c1 $y1 $right $top]]

set channel [open $views/$design.lef.tmp]
set lines [split [read $channel] "\n"]
close $channel
set obstructions 0
set layer ""
set pin ""
set opened {}
set result {}
foreach line $lines {
  set text [string trim $line]
  if {[regexp {^PIN (\S+)$} $text -> pin]} {}
  if {$pin in {VDD VSS} && $text eq "END $pin"} {
    lappend result "    PORT" "      LAYER $finger_layer ;"
    foreach finger $fingers {
      if {[lindex $finger 0] eq $pin} { lappend result "        [rect [lrange $finger 1 4]]" }
    }
    lappend result "    END"
    set pin ""
  }
  if {$text eq "OBS"} { set obstructions 1 }
  if {$obstructions && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
    lappend result $line
    continue
  }
  if {$obstructions && [string match "RECT *" $text]} {
    if {[regsub -all {\s+} $text " "] ne [regsub -all {\s+} $outline " "]} {
      error "obstruction on $layer is not the outline: $text"
    }
    if {$layer in $corridor_layers} {
      set boxes $open_corridor
    } elseif {$layer in $keepout_layers || $layer ni $routing} {
      set boxes $frame
    } else {
      set boxes {}
    }
    if {[llength $boxes]} {
      set indent [string range $line 0 [expr {[string first R $line] - 1}]]
      foreach box $boxes { lappend result "$indent[rect $box]" }
      lappend opened $layer
      continue
    }
  }
  if {$text eq "END"} { set obstructions 0 }
  lappend result $line
}
set missing [lmap layer $keepout_layers { expr {$layer in $opened ? [continue] : $layer} }]
if {[llength $missing]} { error "the abstract has no obstruction on [join $missing { }] to open over the keep-out" }
set channel [open $views/$design.lef.tmp w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "keep-out [join [lmap value $keepout { um_text $value }] { }] open on [join $opened { }]; corridor [join [lmap value $corridor { um_text $value }] { }] open on [join $corridor_layers { }]; [llength $fingers] $finger_layer fingers as VDD and VSS pin shapes"
