source scripts/session.tcl

# flat timing at the ports of the final database, and the LEF view against its pins and the monitor's regions
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $slow_corner}]
set out $::env(OUT)
file mkdir $out

# PART=lef reads back the LEF alone, without libraries, parasitics or constraints, so that an abstract
# written from an earlier stage's database can be checked
set part [expr {[info exists ::env(PART)] ? $::env(PART) : "all"}]
if {$part ni {all lef}} { error "PART is all or lef, not $part" }
if {$part eq "lef" && ![info exists ::env(LEF)]} { error "set LEF to the abstract for the LEF part" }
open_design [expr {$part eq "lef" ? "" : $corner}]
set block [ord::get_db_block]

# area of the union of boxes {x0 y0 x1 y1}, within a region if one is given
proc union_area {boxes {region {}}} {
  set clipped {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[llength $region]} {
      lassign $region rx0 ry0 rx1 ry1
      set x0 [expr {max($x0, $rx0)}]
      set y0 [expr {max($y0, $ry0)}]
      set x1 [expr {min($x1, $rx1)}]
      set y1 [expr {min($y1, $ry1)}]
    }
    if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
  }
  set xs [lsort -integer -unique [concat {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $clipped { list [lindex $box 1] [lindex $box 3] }]]]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach box $clipped {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc box_area {box} {
  lassign $box x0 y0 x1 y1
  expr {double($x1 - $x0) * ($y1 - $y0)}
}

proc coverage {boxes region} {
  set area [union_area $boxes $region]
  if {$area == 0} { return open }
  if {abs($area - [box_area $region]) < 1} { return obstructed }
  return "partly open"
}

proc box_text {box} { join [lmap value $box { format %.3f [um $value] }] " " }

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

  # obstructions and supply shapes of the abstract
  set tech [ord::get_db_tech]
  set obstructed {}
  foreach box [$master getObstructions] {
    if {[$box isVia]} continue
    dict lappend obstructed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set supply {}
  set top 0
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} { set top [expr {max($top, [$layer getRoutingLevel])}] }
        if {[$mterm getSigType] in {POWER GROUND} && [$layer getName] eq $finger_layer} {
          lappend supply [list [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # layers judged
  # Every routing layer up to the highest pin layer belongs to the block and must be obstructed outside the
  # regions that the settings open. Implants and cut layers are judged by their area alone.
  set judged {}
  set others {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      lappend judged $name
    } elseif {[dict exists $obstructed $name]} {
      lappend others $name
    }
  }
  set listed [concat $judged $others]
  set obstruction_layers [dict keys $obstructed]
  foreach layer $judged {
    if {![dict exists $obstructed $layer]} { dict set obstructed $layer {} }
  }

  # regions from the database, judgement from the settings
  source flow/view_keepout.tcl
  set keepout [keepout_box $block]
  set corridor [corridor_box $block]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set square [expr {double([$tech getDbUnitsPerMicron]) ** 2}]
  foreach region {keepout corridor} label {keep-out corridor} {
    set states {}
    foreach layer $listed {
      set state [coverage [dict get $obstructed $layer] [set $region]]
      dict lappend states $state $layer
      if {$layer ni $judged} continue
      set open [expr {$layer in $corridor_layers || ($region eq "keepout" && $layer in $keepout_layers)}]
      set seen [expr {$state eq "partly open" && $open ? "partly obstructed" : $state}]
      if {$open && $state ne "open"} {
        lappend lef_faults "$layer is $seen over the $label, which the settings open"
      } elseif {!$open && $state ne "obstructed"} {
        lappend lef_faults "$layer is $seen over the $label, which the block keeps"
      }
    }
    set listing [lmap state {open obstructed "partly open"} {
      expr {[dict exists $states $state] ? "$state on [join [dict get $states $state] { }]" : [continue]}
    }]
    lassign [set $region] x0 y0 x1 y1
    puts "LEF: $label [format %.3f [um $x0]] [format %.3f [um $y0]] to [format %.3f [um $x1]] [format %.3f [um $y1]], [join $listing {, }]"
  }

  # obstructed area per layer
  foreach layer $listed {
    set wanted [box_area $outline]
    set type [[$tech findLayer $layer] getType]
    if {$layer in $corridor_layers} {
      set wanted [expr {$wanted - [box_area $keepout] - [box_area $corridor]}]
    } elseif {$layer in $keepout_layers || $type ni {ROUTING CUT}} {
      set wanted [expr {$wanted - [box_area $keepout]}]
    }
    set area [union_area [dict get $obstructed $layer]]
    if {abs($area - $wanted) > 1} { lappend lef_faults "$layer obstructs [format %.1f [expr {$area / $square}]] um2, expected [format %.1f [expr {$wanted / $square}]] um2" }
  }

  # supply fingers
  # the abstract's supply shapes on the finger layer must be the fingers that the grid stage drew under
  # the straps of this database, and no obstruction may cover one
  set fingers [lmap finger [monitor_fingers $block] { lrange $finger 0 4 }]
  foreach net [lsort -unique [concat [lmap shape $supply { lindex $shape 0 }] [lmap finger $fingers { lindex $finger 0 }]]] {
    set found [lsort [lmap shape $supply { expr {[lindex $shape 0] eq $net ? [lrange $shape 1 4] : [continue]} }]]
    set wanted [lsort [lmap finger $fingers { expr {[lindex $finger 0] eq $net ? [lrange $finger 1 4] : [continue]} }]]
    set inside [lsort -integer -index 0 [lmap box $found { expr {[union_area [list $box] $keepout] > 0 ? $box : [continue]} }]]
    set widths [lsort -unique [lmap box $inside { format %.3f [um [expr {[lindex $box 2] - [lindex $box 0]}]] }]]
    set spans [lsort -unique [lmap box $inside { format "%.3f to %.3f" [um [lindex $box 1]] [um [lindex $box 3]] }]]
    set columns [lmap box $inside { format "%.3f-%.3f" [um [lindex $box 0]] [um [lindex $box 2]] }]
    set listing [llength $inside]
    if {[llength $inside]} { append listing ", [join $widths { }] um wide, y [join $spans {, }], x [join $columns { }]" }
    puts "LEF: $net pin shapes on $finger_layer in the keep-out: $listing"
    if {$found ne $wanted} {
      set missing [lmap box $wanted { expr {$box in $found ? [continue] : "([box_text $box])"} }]
      set extra [lmap box $found { expr {$box in $wanted ? [continue] : "([box_text $box])"} }]
      set detail [list "[llength $found] on $finger_layer, [llength $wanted] fingers in the database"]
      if {[llength $missing]} { lappend detail "missing [join $missing { }]" }
      if {[llength $extra]} { lappend detail "extra [join $extra { }]" }
      lappend lef_faults "$net pin shapes: [join $detail {, }]"
    }
  }
  foreach finger $fingers {
    if {[union_area [dict get $obstructed $finger_layer] [lrange $finger 1 4]] > 0} {
      lappend lef_faults "an obstruction on $finger_layer covers the [lindex $finger 0] finger ([box_text [lrange $finger 1 4]])"
    }
  }

  puts [format "LEF: %s, %.3f x %.3f um, %d pins with %d signal shapes, obstructions on %s" \
    [$master getName] [um [$master getWidth]] [um [$master getHeight]] [llength [$master getMTerms]] $shapes [join $obstruction_layers " "]]
  foreach fault $lef_faults { puts "LEF fault: $fault" }
  set lef_file [open $out/lef.txt w]
  puts $lef_file [llength $lef_faults]
  close $lef_file
}
if {$part eq "lef"} { exit [expr {[llength $lef_faults] > 0}] }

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
  if {![file exists $::env(SPEF)]} { error "$::env(SPEF) does not exist" }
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
