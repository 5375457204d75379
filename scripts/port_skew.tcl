source scripts/session.tcl

set limit 30.0
open_design $slow_corner
read_clocks

# scan_en at 1 on the scan flops alone
# OpenSTA passes no rising edge through the kit's ICG once case analysis holds its test enable at 1, so
# in the shift mode every gated register would lose its clock. Every gate passes the clock in that mode
# anyway, so the port is released and the scan flops' SE pins are held instead.
set scan_port [get_ports -quiet $scan_enable_port]
if {[llength $scan_port] && [sta::pin_sim_logic_value [sta::get_port_pin_error port $scan_port]] eq "1"} {
  unset_case_analysis $scan_port
  set scan_enables {}
  foreach pin [get_pins */SE] {
    if {[string match SDF* [get_property [$pin instance] ref_name]]} { lappend scan_enables $pin }
  }
  set_case_analysis 1 $scan_enables
  puts "$scan_enable_port held at 1 on [llength $scan_enables] scan flops"
}

# mean arrival of each clock's registers, srams left out as in the port budgets
foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set arrival [mid_arrival $pin]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      incr unclocked
      continue
    }
    lappend times $arrival
  }
  if {$unclocked} { error "$unclocked registers of $name have no clock arrival" }
  if {![llength $times]} { error "no register of $name has a clock arrival" }
  dict set mean $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %-8s %6d registers, mean arrival %.1f ps at %s" $name [llength $times] [dict get $mean $name] $slow_corner]
}

# first register after each input and last register before each output
# the resets are bounded with -ignore_clock_latency, and scan_en is held by case analysis
set skipped {clk clk_reg rst_n rst_reg_n scan_en}
set ports {}
set gates {}
foreach port [all_inputs] {
  if {[get_name $port] in $skipped} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    set instance [get_full_name [$pin instance]]
    if {[dict exists $clock_pin_of $instance]} {
      dict lappend ports [dict get $clock_pin_of $instance] [get_name $port]
    } elseif {[string match ICG* [get_property [$pin instance] ref_name]]} {
      dict set gates $instance 1
    } else {
      error "$instance after [get_name $port] has no clock pin"
    }
  }
}
foreach port [all_outputs] {
  if {[get_name $port] in $skipped} continue
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict lappend ports [get_full_name $pin] [get_name $port]
  }
}
if {![dict size $ports]} { error "no register lies on a port path" }

set offsets {}
dict for {name names} $ports {
  set pin [get_pins $name]
  set arrival [mid_arrival $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || $arrival eq ""} {
    lappend offsets [list inf $name "" [lindex $names 0]]
    continue
  }
  set clock [get_name $clocks]
  set offset [expr {$arrival - [dict get $mean $clock]}]
  lappend offsets [list [expr {abs($offset)}] $name $clock [lindex $names 0] $offset]
}
set offsets [lsort -real -decreasing -index 0 $offsets]

# a clock gate sits above its registers in the tree, so its early arrival is part of its gating check
puts "clock gates after an input, not judged as port registers: [dict size $gates]"

puts "\n[dict size $ports] port registers, largest offsets from their clock's mean"
foreach entry [lrange $offsets 0 9] {
  lassign $entry size name clock port offset
  if {$clock eq ""} {
    puts [format "  %-60s %-14s not reached by exactly one clock" $name $port]
  } else {
    puts [format "  %-60s %-14s %-8s %+7.1f ps" $name $port $clock $offset]
  }
}
lassign [lindex $offsets 0] worst name
verdict [expr {$worst <= $limit}] "port register skew" [format "worst %.1f ps at %s (limit %.0f ps)" $worst $name $limit]
