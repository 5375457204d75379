source scripts/session.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $slow_corner}]
if {![info exists ::env(SDC)]} { set ::env(SDC) constraints/shift.sdc }
open_design $corner
read_clocks

set shift_period 10000
foreach clock [all_clocks] {
  if {[get_property $clock period] != $shift_period} {
    error "[get_name $clock] has a period of [get_property $clock period] ps, not the shift mode's $shift_period ps"
  }
}

# scan_en as the tester drives it
# Both modes hold scan_en by case analysis, which also stops OpenSTA's ICG from passing a rising edge
# once SE is 1. Released here, it takes the shift mode's scan port budget from the mean arrival of clk:
# it changes at most 4 ns after the rising edge of the last shift and is captured at the next rising
# edge, one shift period later, which is the capture pulse. Hold is checked at the launching edge.
set port [get_ports -quiet $scan_enable_port]
if {![llength $port]} { error "no port $scan_enable_port" }
unset_case_analysis $port
set launch [at_mean_arrival clk]
set_input_delay {*}$launch -max 4000 $port
set_input_delay {*}$launch -min 0 $port
set reference [expr {[llength $launch] > 2 ? "the arrival at [get_full_name [lindex $launch 3]]" : "the clock edge"}]
puts "$scan_enable_port at $corner: input 0 to 4000 ps after $reference, shift period $shift_period ps"

# scan flop and clock gate test enables
set groups [dict create "scan flops" {} "clock gates" {}]
set faults {}
set reached [dict create]
foreach pin [get_fanout -from $port -endpoints_only -flat] {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    lappend faults "$scan_enable_port reaches the port $name"
    continue
  }
  set cell [get_property [$pin instance] ref_name]
  if {[get_property $pin lib_pin_name] eq "SE" && [string match SDFH* $cell]} {
    dict lappend groups "scan flops" $pin
  } elseif {[get_property $pin lib_pin_name] eq "SE" && [string match ICG* $cell]} {
    dict lappend groups "clock gates" $pin
  } else {
    lappend faults "$scan_enable_port reaches $name ($cell), neither a scan flop's nor a clock gate's SE"
  }
  dict set reached $name 1
}
set undriven {}
foreach pin [get_pins -quiet */SE] {
  if {![regexp {^(SDFH|ICG)} [get_property [$pin instance] ref_name]]} continue
  if {![dict exists $reached [get_full_name $pin]]} { lappend undriven [get_full_name $pin] }
}
if {[llength $undriven]} {
  lappend faults "[llength $undriven] SE pins not driven from $scan_enable_port, such as [lindex $undriven 0]"
}

set worst {}
puts [format "%-12s %6s %11s %11s" group pins "setup (ps)" "hold (ps)"]
dict for {group pins} $groups {
  if {![llength $pins]} {
    lappend faults "no $group on $scan_enable_port"
    puts [format "%-12s %6d %11s %11s" $group 0 - -]
    continue
  }
  set row [list $group [llength $pins]]
  set ends {}
  foreach check {max min} {
    set paths [find_timing_paths -from $port -to $pins -path_delay $check -sort_by_slack \
      -group_path_count [llength $pins] -endpoint_path_count 1]
    set timed [dict create]
    set least ""
    set least_path ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e9} continue
      dict set timed [get_full_name [get_property $path endpoint]] 1
      if {$least eq "" || $slack < $least} {
        set least $slack
        set least_path $path
      }
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set missing [expr {[llength $pins] - [dict size $timed]}]
    if {$missing} { lappend faults "$missing of [llength $pins] $group without a timed $kind path" }
    if {$least eq ""} {
      lappend row -
      continue
    }
    if {$least < 0} { lappend faults [format "%s %s slack %.1f ps" $group $kind $least] }
    lappend row [format %+.1f $least]
    lappend ends [format "  worst %s at %s" $kind [get_full_name [get_property $least_path endpoint]]]
    dict set worst "$kind $group" $least
  }
  puts [format "%-12s %6d %11s %11s" {*}$row]
  puts [join $ends "\n"]
}
# worst paths
foreach check {max min} {
  report_checks -from $port -path_delay $check -format full_clock -digits 1 -fields {fanout cap slew}
}

foreach fault $faults { puts "fault: $fault" }
set setup [lmap key [dict keys $worst "setup *"] { dict get $worst $key }]
set hold [lmap key [dict keys $worst "hold *"] { dict get $worst $key }]
set figure "at $corner"
if {[llength $setup]} { append figure [format ", worst setup %+.1f ps" [tcl::mathfunc::min {*}$setup]] }
if {[llength $hold]} { append figure [format ", hold %+.1f ps" [tcl::mathfunc::min {*}$hold]] }
verdict [expr {![llength $faults]}] "scan enable timing" $figure
