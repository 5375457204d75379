source scripts/session.tcl

set target 0.90
open_design

set counts {gated 0 free 0}
set other {}
set latches 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL)} $master]} { incr latches }
  if {![regexp {^(DFF|SDF)} $master]} continue
  if {[string match $spare_prefix* [$inst getName]]} { incr spares; continue }
  set branch [clock_branch [[$inst findITerm CLK] getNet]]
  if {$branch in {gated free}} {
    dict incr counts $branch
  } else {
    lappend other "[$inst getName] $branch"
  }
}

set flops [expr {[dict get $counts gated] + [dict get $counts free] + [llength $other]}]
if {!$flops} { error "no flop found" }
puts [format "%d flops: %d behind a clock gate, %d on the free clock, %d traced to neither" \
  $flops [dict get $counts gated] [dict get $counts free] [llength $other]]
puts "latches, not counted: $latches"
puts "spare flops, not counted: $spares"
foreach entry [lrange $other 0 9] { puts "  $entry" }

set share [expr {double([dict get $counts gated]) / $flops}]
verdict [expr {$share >= $target}] "gated flop share" [format "%.1f%% (target at least %.0f%%)" [expr {100 * $share}] [expr {100 * $target}]]
