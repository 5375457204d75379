source scripts/session.tcl

# flat timing at the ports of the final database, and the LEF view against its pins
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $slow_corner}]
set out $::env(OUT)
file mkdir $out
open_design $corner
set block [ord::get_db_block]

# LEF
# the abstract must have the die's size and every port of the block, on the same layer and rectangle
if {[info exists ::env(LEF)]} {
  if {![file exists $::env(LEF)]} { error "$::env(LEF) does not exist" }
  read_lef $::env(LEF)
  set master [[ord::get_db] findMaster [$block getName]]
  if {$master eq "NULL"} { error "$::env(LEF) has no macro [$block getName]" }
  set die [$block getDieArea]
  set lef_faults {}
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend lef_faults "size [um [$master getWidth]] x [um [$master getHeight]] against the die's [um [$die dx]] x [um [$die dy]]"
  }
  set shapes 0
  foreach bterm [$block getBTerms] {
    set name [string map {\\[ [ \\] ]} [$bterm getName]]
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
      lappend lef_faults "no pin $name"
      continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend wanted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $wanted] ne [lsort $found]} { lappend lef_faults "pin $name at {$found}, the block has {$wanted}" }
    incr shapes [llength $found]
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    lappend lef_faults "[llength [$master getMTerms]] pins in the LEF, [llength [$block getBTerms]] in the block"
  }
  set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]

  # the keep-out open on every layer that the block leaves free there, and closed on the others
  source flow/view_keepout.tcl
  set keepout [keepout_box $block]
  lassign $keepout x0 y0 x1 y1
  set used [layers_over $block $keepout]
  set outline [expr {double([$die dx]) * [$die dy]}]
  set hole [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set square [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
  foreach layer $obstructions {
    set boxes [lmap box [$master getObstructions] { expr {[[$box getTechLayer] getName] eq $layer ? $box : [continue]} }]
    set area [tcl::mathop::+ {*}[lmap box $boxes { expr {double([$box getDX]) * [$box getDY]} }]]
    set covered [llength [lmap box $boxes { expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1 ? 1 : [continue]} }]]
    set touched [llength [lmap box $boxes { expr {[overlaps $box $keepout] ? 1 : [continue]} }]]
    if {$layer in $used} {
      if {!$covered} { lappend lef_faults "$layer carries the block's wires over the keep-out but is open there" }
      set wanted $outline
    } else {
      if {$touched} { lappend lef_faults "$layer is obstructed over the keep-out, which the block leaves free on it" }
      set wanted [expr {$outline - $hole}]
    }
    if {abs($area - $wanted) > 1} { lappend lef_faults "$layer obstructs [format %.1f [expr {$area / $square}]] um2, expected [format %.1f [expr {$wanted / $square}]] um2" }
  }
  foreach layer $keepout_layers {
    if {$layer in $used} { lappend lef_faults "the block's wires cross the keep-out on $layer" }
  }
  set free [lmap layer $obstructions { expr {$layer in $used ? [continue] : $layer} }]
  puts "LEF keep-out [um $x0] [um $y0] to [um $x1] [um $y1]: free on [join $free { }], crossed by the block on [join $used { }]"
  puts [format "LEF: %s, %.3f x %.3f um, %d pins with %d signal shapes, obstructions on %s" \
    [$master getName] [um [$master getWidth]] [um [$master getHeight]] [llength [$master getMTerms]] $shapes [join $obstructions " "]]
  foreach fault $lef_faults { puts "LEF fault: $fault" }
  set lef_file [open $out/lef.txt w]
  puts $lef_file [llength $lef_faults]
  close $lef_file
}

# constraints at zero port delays
# The timing model is made without driving cells and derates and counts every port from its clock pin,
# so the flat copy drops the drivers and derates and puts each port budget at zero against the clock of
# its set_*_delay line.
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set source [open $sdc]
set lines [split [read $source] "\n"]
close $source
set reference {}
foreach line $lines {
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]} $line -> variable clock]} { dict set reference $variable $clock }
}
set flat {}
set model {}
set delayed {}
foreach line $lines {
  if {[regexp {^(source|set_driving_cell|set_timing_derate)\M} $line] || [string match "*at_mean_arrival*" $line]} continue
  if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) .*(\[get_ports .+\])$} $line -> direction variable ports]} {
    if {[string match "*-max*" $line] && ![string match "*-min*" $line]} continue
    set clock [dict get $reference $variable]
    set line "set_${direction}_delay -clock $clock 0 $ports"
    lappend delayed $ports
  }
  lappend flat $line
  if {![regexp {^set_case_analysis\M} $line]} { lappend model $line }
}
foreach {name text} [list flat $flat model $model] {
  set channel [open $out/$name.sdc w]
  puts $channel [join $text "\n"]
  close $channel
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts "parasitics from $::env(SPEF)"
} else {
  puts "no parasitics"
}
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $out/flat.sdc]
puts -nonewline $messages
if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} { error "$out/flat.sdc does not read cleanly" }

# port figures
# worst slack at each port that has a budget, per transition; the model is timed the same way on its
# own and the two are compared
proc port_slack {port direction edge delay} {
  set slack [get_property $port slack_${delay}_$edge]
  if {$slack eq "" || abs($slack) > 1e9} { return "" }
  return $slack
}

set table [open $out/ports.tsv w]
set list [open $out/port_list.tsv w]
set timed 0
set budgeted [lsort -unique [lmap port [concat {*}[lmap ports $delayed { subst $ports }]] { get_name $port }]]

# ports left out
# A set_max_delay -ignore_clock_latency (the resets, and an input whose first register is on the other
# clock) has no Liberty equivalent. The model folds the capture clock's latency into its setup arc,
# which the chip's bound cannot take out again, so such a port is kept by the block's own sign-off.
set skipped {}
foreach name $budgeted {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set ends [expr {$direction eq "input" ? [sta::find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
                                         : [sta::find_timing_paths -to $port -path_delay max -group_path_count 1]}]
  set bounded [lmap end $ends { expr {[$end is_path_delay] ? [get_full_name [$end pin]] : [continue]} }]
  if {![llength $bounded]} continue
  lappend skipped $name
  puts "not compared: $name ends on a set_max_delay -ignore_clock_latency bound at [lindex $bounded 0], which has no Liberty equivalent"
}
foreach port [lsort [get_ports *]] {
  set name [get_name $port]
  set direction [get_property $port direction]
  puts $list "$name\t$direction"
  if {$direction ni {input output} || $name ni $budgeted || $name in $skipped} continue
  if {$direction eq "input" && ![llength [get_fanout -from $port -endpoints_only -flat]]} continue
  foreach edge {rise fall} {
    foreach delay [expr {$direction eq "input" ? {max min} : {max}}] {
      set slack [port_slack $port $direction $edge $delay]
      if {$slack eq ""} continue
      puts $table [join [list $name $direction $edge $delay [format %.2f $slack]] "\t"]
      incr timed
    }
  }
}
close $table
close $list
puts "flat: $timed port figures at $corner in $out/ports.tsv"
