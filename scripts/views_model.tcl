source flow/settings.tcl

# a timing model read as a cell, and with COMPARE=1 timed against the flat figures
set out $::env(OUT)
set model $::env(MODEL)
# The model comes from the same timer on the same parasitics, and both sides go without derates, so
# only the model's tables and its reduction of each port net separate the two. 5 ps is a sixth of the
# setup uncertainty and well below any port slack of the block.
set tolerance 5.0

set channel [open $out/port_list.tsv]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line "\t"] name direction
  dict set directions $name $direction
}
close $channel

set flat {}
set channel [open $out/ports.tsv]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign [split $line "\t"] name direction edge delay slack
  dict set flat [list $name $edge $delay] $slack
}
close $channel

# the model must hold the block's ports
if {![file exists $model]} { error "$model does not exist" }
read_liberty $model
set library [get_name [lindex [get_libs *] 0]]
set cells [get_lib_cells $library/*]
if {[llength $cells] != 1} { error "$model holds [llength $cells] cells" }
set cell [get_name [lindex $cells 0]]
# a bus is listed by its name and by each of its bits, and only the bits are ports of the block
set names [lmap pin [get_lib_pins $library/$cell/*] { get_name $pin }]
set pins {}
foreach name $names {
  if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
  lappend pins $name
}
set missing [lmap name [dict keys $directions] { expr {$name in $pins ? [continue] : $name} }]
set extra [lmap name $pins { expr {[dict exists $directions $name] ? [continue] : $name} }]
puts [format "Liberty: %s, %s with %d ports, %d missing, %d extra" [file tail $model] $cell [llength $pins] [llength $missing] [llength $extra]]
if {[llength $missing] || [llength $extra]} { error "$model: ports missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}" }
if {!$::env(COMPARE)} exit

# a top that holds the block as one instance of the model, as the chip's timing will
set buses {}
foreach name [dict keys $directions] {
  if {[dict get $directions $name] ni {input output}} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict set buses $base [expr {[dict exists $buses $base] ? max([dict get $buses $base], $index) : $index}]
    dict set bus_direction $base [dict get $directions $name]
  } else {
    dict set buses $name ""
    dict set bus_direction $name [dict get $directions $name]
  }
}
set verilog [open $out/model_top.v w]
puts $verilog "module model_top ([join [dict keys $buses] {, }]);"
dict for {base high} $buses {
  set range [expr {$high eq "" ? "" : "\[$high:0\] "}]
  puts $verilog "  [dict get $bus_direction $base] $range$base;"
}
puts $verilog "  $cell u_block ([join [lmap base [dict keys $buses] { expr {".$base\($base\)"} }] {, }]);"
puts $verilog "endmodule"
close $verilog

read_verilog $out/model_top.v
link_design model_top
set ::clock_tree_built 1
read_sdc $out/model.sdc

proc port_slack {port direction edge delay} {
  set slack [get_property $port slack_${delay}_$edge]
  if {$slack eq "" || abs($slack) > 1e9} { return "" }
  return $slack
}

# compare
set worst 0.0
set worst_item ""
set faults 0
set report [open $out/comparison.tsv w]
puts $report "port\tedge\tcheck\tflat (ps)\tmodel (ps)\tdifference (ps)"
dict for {key flat_slack} $flat {
  lassign $key name edge delay
  set direction [dict get $directions $name]
  set model_slack [port_slack [get_ports $name] $direction $edge $delay]
  set check [expr {$direction eq "output" ? "clock to output" : ($delay eq "max" ? "setup" : "hold")}]
  if {$model_slack eq ""} {
    puts "MISMATCH $name $edge $check: the model has no arc"
    incr faults
    continue
  }
  set difference [expr {$model_slack - $flat_slack}]
  puts $report [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $edge $check $flat_slack $model_slack $difference]
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_item "$name $edge $check"
  }
  if {abs($difference) > $tolerance} {
    puts [format "MISMATCH %s %s %s: flat slack %.1f ps, model %.1f ps" $name $edge $check $flat_slack $model_slack]
    incr faults
  }
}
close $report

set figure [format "%d port figures, largest difference %.2f ps (%s), tolerance %.1f ps" [dict size $flat] $worst $worst_item $tolerance]
puts "views check [expr {$faults ? "FAIL" : "PASS"}]: $figure, $faults mismatches"
exit [expr {$faults ? 1 : 0}]
