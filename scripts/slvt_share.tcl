source scripts/session.tcl

set limit 0.32
open_design

# taps, fill and decaps are left out, since they carry no logic
set count {R 0 L 0 SL 0 SRAM 0}
set area {R 0.0 L 0.0 SL 0.0 SRAM 0.0}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
  if {[string match $spare_prefix* [$inst getName]]} { incr spares; continue }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavor]} { error "[$master getName] has no threshold flavor in its name" }
  dict incr count $flavor
  dict set area $flavor [expr {[dict get $area $flavor] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {!$cells} { error "no standard cell found" }
set total_area [tcl::mathop::+ {*}[dict values $area]]
puts [format "%-6s %8s %7s %12s %7s" flavor cells share "area (um2)" share]
foreach flavor {R L SL SRAM} {
  if {![dict get $count $flavor]} continue
  puts [format "%-6s %8d %6.1f%% %12.1f %6.1f%%" $flavor [dict get $count $flavor] [expr {100.0 * [dict get $count $flavor] / $cells}] \
    [dict get $area $flavor] [expr {100.0 * [dict get $area $flavor] / $total_area}]]
}

puts "spare cells, not counted: $spares"

# the limit is on the share of cells, so the area share is shown but not judged
set share [expr {double([dict get $count SL]) / $cells}]
set area_share [expr {[dict get $area SL] / $total_area}]
verdict [expr {$share <= $limit}] "slvt share" [format "%.1f%% of %d cells by count (limit %.0f%%), %.1f%% by area" \
  [expr {100 * $share}] $cells [expr {100 * $limit}] [expr {100 * $area_share}]]
