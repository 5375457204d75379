# Report: the slew at the loads of every net of the scan_en tree, at the slow corner with the final
# database and its extraction (DESIGN and SPEF), worst first. It reads only; it judges nothing.
source scripts/session.tcl

proc odb_name {object} { string map {\\[ [ \\] ]} [$object getName] }

open_design $slow_corner
read_clocks
# the modes hold scan_en by case analysis; the tree is timed here with it free, as in the flow
unset_case_analysis [get_ports $scan_enable_port]

set block [ord::get_db_block]
set port [$block findBTerm $scan_enable_port]
if {$port eq "NULL"} { error "no port $scan_enable_port" }
set nets {}
set queue [list [$port getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { lappend queue [$out getNet] }
    }
  }
}
set rows {}
foreach net $nets {
  set worst 0.0
  set loads 0
  set driver -
  foreach iterm [$net getITerms] {
    set pin [get_pins [odb_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      set driver "[odb_name [$iterm getInst]] [[[$iterm getInst] getMaster] getName]"
      continue
    }
    if {![$iterm isInputSignal]} continue
    incr loads
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  lappend rows [list [odb_name $net] $loads $worst $driver]
}
if {[llength $rows] < 2} { error "the $scan_enable_port tree has [llength $rows] nets" }
set rows [lsort -real -decreasing -index 2 $rows]
set bins [dict create]
foreach row $rows {
  set bin [expr {int([lindex $row 2] / 50) * 50}]
  dict incr bins $bin
}
puts [format "%s tree: %d nets, worst load slew %.1f ps at %s" $scan_enable_port [llength $rows] \
  [lindex $rows 0 2] $slow_corner]
foreach bin [lsort -integer -decreasing [dict keys $bins]] {
  puts [format "  %3d to %3d ps: %4d nets" $bin [expr {$bin + 50}] [dict get $bins $bin]]
}
puts [format "%-24s %6s %10s  %s" net loads "slew (ps)" driver]
foreach row [lrange $rows 0 14] {
  lassign $row name loads worst driver
  puts [format "%-24s %6d %10.1f  %s" $name $loads $worst $driver]
}
