# Report: the static drop of the cell supply pins beside each monitor finger, from the IR analysis's
# voltage maps. The maps hold the supply pins of the cells and no node of the fingers; a finger carries
# none of the slice's current, so it sits at its strap's voltage, and the least drop of the pins beside
# it bounds its drop from above. "Beside" is: under the finger's strap (its x range) and within 2 um
# of the keep-out's north or south side, outside it. DESIGN is the final database, IR the sign-off run's ir
# folder with <net>.voltage.csv and <net>.log. It reads only; it judges nothing.
source flow/settings.tcl
source flow/view_keepout.tcl

set reach 2.0
foreach name {DESIGN IR} {
  if {![info exists ::env($name)]} { error "set $name" }
}
read_db $::env(DESIGN)
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
lassign [lmap v [keepout_box $block] { um $v }] kx0 ky0 kx1 ky1
set fingers [monitor_fingers $block]
if {![llength $fingers]} { error "no fingers" }

foreach net {VDD VSS} {
  set log $::env(IR)/$net.log
  if {![file exists $log]} { error "$log does not exist" }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {Supply voltage\s*:\s*(\S+) V} $text -> supply]} { error "$log gives no supply voltage" }
  dict set supplies $net $supply
  set csv $::env(IR)/$net.voltage.csv
  if {![file exists $csv]} { error "$csv does not exist" }
  set channel [open $csv]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { error "$csv: unexpected header $header" }
  set pins {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] - - - x y volts
    if {![string is double -strict $x] || ![string is double -strict $volts]} { error "$csv: unparsed line $line" }
    if {$x < $kx0 || $x > $kx1} continue
    if {($y >= $ky0 - $reach && $y < $ky0) || ($y > $ky1 && $y <= $ky1 + $reach)} { lappend pins [list $x $volts] }
  }
  close $channel
  dict set near $net $pins
}

puts [format "keep-out %.3f %.3f to %.3f %.3f, pins within %.1f um of its north and south sides" $kx0 $ky0 $kx1 $ky1 $reach]
puts [format "%-4s %-18s %-18s %6s %12s %12s" net "finger x (um)" "strap x (um)" pins "least (mV)" "most (mV)"]
foreach finger $fingers {
  lassign $finger net fx0 - fx1 - sx0 sx1
  set fx0 [um $fx0]
  set fx1 [um $fx1]
  set sx0 [um $sx0]
  set sx1 [um $sx1]
  set supply [dict get $supplies $net]
  set drops {}
  foreach pin [dict get $near $net] {
    lassign $pin x volts
    if {$x < $sx0 || $x > $sx1} continue
    lappend drops [expr {1000.0 * ($net eq "VDD" ? $supply - $volts : $volts)}]
  }
  if {![llength $drops]} { error "no $net pin beside the strap of the finger at x $fx0" }
  set drops [lsort -real $drops]
  puts [format "%-4s %7.3f to %7.3f %7.3f to %7.3f %6d %12.2f %12.2f" $net $fx0 $fx1 $sx0 $sx1 [llength $drops] [lindex $drops 0] [lindex $drops end]]
}
