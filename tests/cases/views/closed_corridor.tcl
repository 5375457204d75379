# the writer's abstract with the corridor closed on M7 and the last VSS finger dropped, for the LEF read-back
# to reject (tclsh tests/cases/views/closed_corridor.tcl abstract broken_abstract)
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

# M7 obstructions that reach the north edge
set section ""
set layer ""
set north {}
set top 0
foreach line $lines {
  set text [string trim $line]
  if {$text eq "OBS"} { set section obstructions }
  if {$section eq "obstructions" && [regexp {^LAYER (\S+) ;$} $text -> layer]} continue
  if {$section eq "obstructions" && $layer eq "M7" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $text -> x0 y0 x1 y1]} {
    if {$y1 > $top} {
      set top $y1
      set north {}
    }
    if {$y1 == $top} { lappend north [list $x0 $y0 $x1 $y1] }
  }
}
if {[llength $north] != 2} { error "expected the M7 corridor between two obstructions at the north edge, found [llength $north]" }
lassign [lindex $north 0] x0 y0 - y1
lassign [lindex $north 1] - - x1 -

set result [list "# written by tests/cases/views/closed_corridor.tcl from [file tail $source]"]
set section ""
set layer ""
set pin ""
set dropped 0
foreach line $lines {
  set text [string trim $line]
  regexp {^PIN (\S+)$} $text -> pin
  if {$text eq "END $pin"} { set pin "" }
  if {$text eq "OBS"} { set section obstructions }
  regexp {^LAYER (\S+) ;$} $text -> layer

  # one rectangle over the corridor
  if {$section eq "obstructions" && $layer eq "M7" && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $text -> a b c d]} {
    set box [list $a $b $c $d]
    if {$box eq [lindex $north 0]} {
      lappend result "[string range $line 0 [expr {[string first R $line] - 1}]]RECT  $x0 $y0 $x1 $y1 ;"
      continue
    }
    if {$box eq [lindex $north 1]} continue
  }

  # last VSS finger
  if {$pin eq "VSS" && $layer eq "M7" && $text eq "END" && !$dropped} {
    set result [lreplace $result end end]
    set dropped 1
  }
  lappend result $line
}
if {!$dropped} { error "no M7 port of VSS in $source" }

set channel [open $target w]
puts -nonewline $channel [join $result "\n"]
close $channel
