source flow/views.tcl
source flow/view_keepout.tcl

read_db $build/10_final.odb
set block [ord::get_db_block]

# the block fills every layer up to M9 with signals or supplies, so each occupied layer is one obstruction
# and the top reaches only the pins
write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp

# monitor keep-out
# The chip places the thermal and process monitor in the keep-out, so every layer that the block leaves
# free there, implants included, gets the outline less the keep-out. Layers that the block's wires or
# supply straps cross over the keep-out keep their whole obstruction.
set keepout [keepout_box $block]
set used [layers_over $block $keepout]
set die [$block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] {*}$keepout] { format %g [um $value] }] \
  left bottom right top x0 y0 x1 y1
set outline "RECT  $left $bottom $right $top ;"
set frame [list "RECT  $left $bottom $right $y0 ;" "RECT  $left $y1 $right $top ;" \
  "RECT  $left $y0 $x0 $y1 ;" "RECT  $x1 $y0 $right $y1 ;"]

set channel [open $views/$design.lef.tmp]
set lines [split [read $channel] "\n"]
close $channel
set obstructions 0
set layer ""
set opened {}
set result {}
foreach line $lines {
  set text [string trim $line]
  if {$text eq "OBS"} { set obstructions 1 }
  if {$obstructions && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
    lappend result $line
    continue
  }
  if {$obstructions && [string match "RECT *" $text] && $layer ni $used} {
    if {[regsub -all {\s+} $text " "] ne [regsub -all {\s+} $outline " "]} {
      error "obstruction on $layer is not the outline: $text"
    }
    set indent [string range $line 0 [expr {[string first R $line] - 1}]]
    foreach rect $frame { lappend result "$indent$rect" }
    lappend opened $layer
    continue
  }
  if {$text eq "END"} { set obstructions 0 }
  lappend result $line
}
if {![llength $opened]} { error "no obstruction was opened over the keep-out" }
set channel [open $views/$design.lef.tmp w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "keep-out $x0 $y0 to $x1 $y1 open on $opened, closed on [join $used { }]"
