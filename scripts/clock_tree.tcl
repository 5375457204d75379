source scripts/session.tcl

open_design $slow_corner
read_clocks

proc spread {label values} {
  if {![llength $values]} {
    puts [format "  %-10s %6d" $label 0]
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "  %-10s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

set problems {}
set seen {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  array unset times
  foreach group {all registers srams gated free} { set times($group) {} }

  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    dict set seen [get_full_name $pin] 1
    set arrival [mid_arrival $pin]
    if {$arrival eq ""} {
      lappend problems "[get_full_name $pin] has no arrival"
      continue
    }
    set branch [clock_branch [$iterm getNet]]
    if {$branch ni {gated free}} {
      lappend problems "[get_full_name $pin] is $branch"
      continue
    }
    if {[[$iterm getNet] getBTerms] ne ""} { lappend problems "[get_full_name $pin] hangs on the clock port" }
    lappend times(all) $arrival
    lappend times([expr {[[$inst getMaster] isBlock] ? "srams" : "registers"}]) $arrival
    lappend times($branch) $arrival
  }

  puts "\nclock $name at $slow_corner, arrival at the sinks halfway between early and late (ps)"
  puts [format "  %-10s %6s %8s %8s %8s %8s" sinks count min mean max skew]
  foreach group {all registers srams gated free} { spread $group $times($group) }
}

# sinks that no clock reaches; the spare flops' clock pins are tied
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[string match $spare_prefix* [get_full_name $pin]]} { incr spares; continue }
  if {![dict exists $seen [get_full_name $pin]]} { lappend problems "[get_full_name $pin] is reached by no clock" }
}
puts "spare flops with tied clock pins, not counted: $spares"

puts ""
foreach problem [lrange $problems 0 19] { puts "  $problem" }
verdict [expr {![llength $problems]}] "clock tree" \
  [expr {[llength $problems] ? "[llength $problems] sinks not reached through buffers and clock gates alone" : "every sink reached through buffers and clock gates"}]
