# reads FLOORPLAN_DB, a placed database, or FLOORPLAN_DESCRIPTION, a floorplan written as a Tcl dict
source flow/settings.tcl
source flow/view_keepout.tcl

set targets {
  die {232.774 179.040}
  utilization 0.54
  aspect 1.3
  keepout_size 14.0
  keepout_center {0.40 0.60}
  keepout_layers {M1 M2 M3 M4 M5 M6 M7}
  corridor_width 2.0
  corridor_layers {M5 M7}
  finger_layer M7
  finger_width 0.544
  finger_width_table {0.032 0.16 0.288 0.416 0.544}
  finger_length 1.0
  finger_count 2
  finger_space 0.072
  finger_edge 0.1
  finger_margin 1.0
  clearance 10.0
  signal_layers {M2 M7}
  supply_layers {M8 M9}
  clock_x 0.5888
  scan_chains 8
  chain_balance 0.10
  scan_cell SDFHx1_ASAP7_75t_R
  lockup_cell DLLx1_ASAP7_75t_R
  spare_masters {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NAND3x1 NOR2x1 NOR3x1 NOR4xp75 AND2x2 OR2x2 AO21x1 OA21x2 AOI22x1 XOR2x1 DFFHQNx1 TIELOx1}
  spare_share {0.005 0.015}
  spare_lane_reach 10.0
  macro_halo 2.0
}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set epsilon 0.0005

# macro roles: instance name, master, row, orientation that faces the pins to their logic
set roles {
  {g_engine[0].u_metric_ram.u_macro} fakeram_256x128 north MY
  {g_engine[1].u_metric_ram.u_macro} fakeram_256x128 north MY
  {g_engine[2].u_metric_ram.u_macro} fakeram_256x128 south R0
  {g_engine[3].u_metric_ram.u_macro} fakeram_256x128 south R0
  {u_boundary_store.u_ram.u_macro} fakeram_256x64 south MY
  {u_extrinsic_store.g_bank[0].u_ram.u_macro} fakeram_256x128 north R0
  {u_extrinsic_store.g_bank[1].u_ram.u_macro} fakeram_256x128 south MY
}

set failures 0
proc item {ok name figure} {
  global failures
  if {!$ok} { incr failures }
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

proc near {a b {tolerance 0.0005}} { expr {abs($a - $b) <= $tolerance} }
proc on_grid {value step} { expr {abs($value / $step - round($value / $step)) < 1e-4} }
proc layer_index {layer} { lsearch $::layer_order $layer }
proc in_table {value table} { expr {[lsearch -exact [lmap entry $table { near $value $entry }] 1] >= 0} }
proc same_box {a b} { expr {[llength $a] == 4 && [near [lindex $a 0] [lindex $b 0]] && [near [lindex $a 1] [lindex $b 1]] && [near [lindex $a 2] [lindex $b 2]] && [near [lindex $a 3] [lindex $b 3]]} }

# the monitor's regions in the database
proc inside {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}
}

proc via_layers {via} { list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] }

proc master_metal {master} {
  set layers {}
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set layers [$layer getName] 1 }
  }
  return [dict keys $layers]
}

# a shape counts once in each region it overlaps, on every layer it touches, with the first one kept as an example
proc tally {kind layers x0 y0 x1 y1 name} {
  upvar 1 areas areas tally tally
  dict for {region area} $areas {
    lassign $area ax0 ay0 ax1 ay1
    if {$x1 <= $ax0 || $x0 >= $ax1 || $y1 <= $ay0 || $y0 >= $ay1} continue
    foreach layer $layers {
      set key [list $region $kind $layer]
      if {[dict exists $tally $key]} {
        lassign [dict get $tally $key] count example
        dict set tally $key [list [incr count] $example]
      } else {
        dict set tally $key [list 1 [list $name {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]]]
      }
    }
  }
}

# Supply shapes within a drawn finger count as finger shapes. Fill wires count as fill and also as the
# supply or signal shapes of their net, and a filler cell counts by its outline on each layer that its
# master has metal on.
proc describe_regions {block keepout fingers} {
  set areas [list keepout $keepout corridor [corridor_box $block]]
  lassign $keepout hx0 hy0 hx1 hy1
  lassign [dict get $areas corridor] cx0 - cx1 hy1
  set hx0 [expr {min($hx0, $cx0)}]
  set hx1 [expr {max($hx1, $cx1)}]
  set finger_boxes [lmap finger $fingers { lmap value [lrange $finger 1 4] { ord::microns_to_dbu $value } }]
  set tally {}
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x1 <= $hx0 || $x0 >= $hx1 || $y1 <= $hy0 || $y0 >= $hy1} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set layers [via_layers $via]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {$supply} {
          set kind supply
          foreach finger $finger_boxes {
            lassign $finger fx0 fy0 fx1 fy1
            if {$x0 >= $fx0 && $y0 >= $fy0 && $x1 <= $fx1 && $y1 <= $fy1} { set kind finger }
          }
        } else {
          set kind [expr {[$box isVia] ? "via" : "wire"}]
        }
        tally $kind $layers $x0 $y0 $x1 $y1 $name
        if {[$box getWireShapeType] in {FILLWIRE DRCFILL}} { tally fill $layers $x0 $y0 $x1 $y1 $name }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$x1 <= $hx0 || $x0 >= $hx1 || $y1 <= $hy0 || $y0 >= $hy1} continue
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [via_layers $via]
          set kind [expr {$supply ? "supply" : "via"}]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
          set kind [expr {$supply ? "supply" : "wire"}]
        }
        tally $kind $layers $x0 $y0 $x1 $y1 $name
      }
    }
  }
  set metal {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x1 <= $hx0 || $x0 >= $hx1 || $y1 <= $hy0 || $y0 >= $hy1} continue
    if {![dict exists $metal [$master getName]]} { dict set metal [$master getName] [master_metal $master] }
    tally fill [dict get $metal [$master getName]] $x0 $y0 $x1 $y1 [$inst getName]
  }
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    tally fill [list [[$fill getTechLayer] getName]] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill
  }

  set regions {}
  foreach region {keepout corridor} {
    foreach kind {supply finger wire via fill} {
      set found {}
      foreach layer $::layer_order {
        if {[dict exists $tally [list $region $kind $layer]]} { dict set found $layer [dict get $tally [list $region $kind $layer]] }
      }
      dict set regions $region $kind $found
    }
  }
  return $regions
}

# description from the database
proc describe_database {file} {
  global tap_cell
  read_db $file
  set block [ord::get_db_block]
  proc um {dbu} { ord::dbu_to_microns $dbu }
  proc box {rect} { list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] }
  proc clean {name} { string map {\\[ [ \\] ]} $name }

  dict set found die [box [$block getDieArea]]
  dict set found core [box [$block getCoreArea]]
  set row [lindex [$block getRows] 0]
  dict set found site [list [um [[$row getSite] getWidth]] [um [[$row getSite] getHeight]]]
  dict set found rows [lmap row [$block getRows] { box [$row getBBox] }]

  set cells 0.0
  set taps 0.0
  set spare_area 0.0
  set logic_cells 0
  set macros {}
  set islands {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp "^($::spare_prefix\\d+)_" [$inst getName] -> island]} {
      set spare_area [expr {$spare_area + $area}]
      dict lappend islands $island $inst
    } elseif {[$master isBlock]} {
      lappend macros [list [clean [$inst getName]] [$master getName] [$inst getOrient] {*}[box [$inst getBBox]]]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master getName] eq $tap_cell} {
      set taps [expr {$taps + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } else {
      set cells [expr {$cells + $area}]
      incr logic_cells
    }
  }
  dict set found cell_area $cells
  dict set found tap_area $taps
  dict set found spare_area $spare_area
  dict set found logic_cells $logic_cells

  # each spare island: outline, masters, and how many of its cells are fixed, dont_touch and in use;
  # a cell is in use once a pin is on a net other than the island's tie net
  set spare_islands {}
  dict for {island members} $islands {
    set box {}
    set masters {}
    set fixed 0
    set kept 0
    set used 0
    foreach inst $members {
      set outline [box [$inst getBBox]]
      set box [expr {[llength $box] ? [list [expr {min([lindex $box 0], [lindex $outline 0])}] [expr {min([lindex $box 1], [lindex $outline 1])}] \
        [expr {max([lindex $box 2], [lindex $outline 2])}] [expr {max([lindex $box 3], [lindex $outline 3])}]] : $outline}]
      lappend masters [regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] {}]
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} { incr fixed }
      if {[$inst isDoNotTouch]} { incr kept }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ne "${island}_low"} { incr used; break }
      }
    }
    lappend spare_islands [list $island {*}$box [lsort $masters] $fixed $kept $used]
  }
  dict set found spare_islands $spare_islands

  # each lane's extrinsic fields, as the outline of their six registers
  set fields {}
  foreach inst [$block getInsts] {
    if {![regexp {^g_engine\[([0-9])\]\.u_llr_lane\.extrinsic\[([0-9]+)\]} [clean [$inst getName]] -> engine bit]} continue
    dict lappend fields [list $engine [expr {$bit / 6}]] [box [$inst getBBox]]
  }
  dict set found extrinsic_fields [lmap {key boxes} $fields {
    list {*}$key [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 0 }]] [tcl::mathfunc::min {*}[lmap b $boxes { lindex $b 1 }]] \
      [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 2 }]] [tcl::mathfunc::max {*}[lmap b $boxes { lindex $b 3 }]] [llength $boxes]
  }]
  dict set found macros $macros
  foreach key {cell_area allowance utilization} {
    set property [odb::dbDoubleProperty_find $block floorplan_$key]
    dict set found floorplan $key [expr {$property eq "NULL" ? "" : [$property getValue]}]
  }

  dict set found blockages [lmap blockage [$block getBlockages] {
    list {*}[box [$blockage getBBox]] [$blockage isSoft]
  }]
  dict set found obstructions [lmap obstruction [$block getObstructions] {
    list [[[$obstruction getBBox] getTechLayer] getName] {*}[box [$obstruction getBBox]]
  }]

  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pins [list [clean [$bterm getName]] [[$shape getTechLayer] getName] {*}[box $shape]]
      }
    }
  }
  dict set found pins $pins

  # the monitor's supply fingers are the M7 stripes that lie wholly in the keep-out, and are judged apart
  global finger_layer
  set keepout [expr {[catch { keepout_box $block } box] ? {} : $box}]
  set fingers {}
  set straps {}
  set supply {}
  set supply_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {[llength $keepout] && $layer eq "M9" && [overlaps $shape $keepout]} {
          lappend straps [list [$net getName] {*}[box $shape]]
        }
        if {[llength $keepout] && $layer eq $finger_layer && [$shape getWireShapeType] eq "STRIPE" && [inside $shape $keepout]} {
          lappend fingers [list [$net getName] {*}[box $shape]]
          continue
        }
        set long [expr {max([um [$shape getDX]], [um [$shape getDY]])}]
        dict lappend supply $layer [list [$shape getWireShapeType] $long]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] { lappend supply_pins [[$shape getTechLayer] getName] }
      }
    }
  }
  dict set found supply [dict map {layer shapes} $supply {
    set kinds {}
    set longest 0.0
    foreach shape $shapes {
      lassign $shape kind long
      if {$kind ni $kinds} { lappend kinds $kind }
      set longest [expr {max($longest, $long)}]
    }
    list $kinds $longest
  }]
  dict set found supply_pins [lsort -unique $supply_pins]
  if {[llength $keepout]} {
    dict set found fingers $fingers
    dict set found straps $straps
    dict set found monitor_fingers [lmap finger [monitor_fingers $block] { list [lindex $finger 0] {*}[lmap value [lrange $finger 1 4] { um $value }] }]
    dict set found regions [describe_regions $block $keepout $fingers]
  }

  set keepout_cells 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set bbox [$inst getBBox]
      if {[$bbox xMin] < [$area xMax] && [$bbox xMax] > [$area xMin] && [$bbox yMin] < [$area yMax] && [$bbox yMax] > [$area yMin]} {
        incr keepout_cells
      }
    }
  }
  dict set found keepout_cells $keepout_cells

  # legalized when every standard cell sits on a row and a site
  set rows_y {}
  foreach row [$block getRows] { dict set rows_y [[$row getBBox] yMin] 1 }
  set core_x [[$block getCoreArea] xMin]
  set site_step [ord::microns_to_dbu [lindex [dict get $found site] 0]]
  set legalized 1
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {![dict exists $rows_y $y] || ($x - $core_x) % $site_step} {
      set legalized 0
      break
    }
  }
  dict set found legalized $legalized

  # flops and latches: every cell with a clock pin except the clock gates
  set clocked {}
  set sequential {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {![dict exists $clocked $name]} {
      set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
      dict set clocked $name [expr {"CLOCK" in $types && ![string match ICG* $name]}]
    }
    if {[dict get $clocked $name] && ![string match $::spare_prefix* [$inst getName]]} { lappend sequential [list [clean [$inst getName]] $name] }
  }
  dict set found sequential $sequential

  # the clock port behind a clock pin, through the tree's buffers and inverters and the clock gates
  proc clock_port {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [clean [$bterm getName]] }
      }
      set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
      if {[llength $drivers] != 1} { return none }
      set driver [lindex $drivers 0]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm CLK] getNet]
        continue
      }
      set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $inputs] != 1} { return none }
      set net [[lindex $inputs 0] getNet]
    }
    return none
  }

  # next chain members on a net: SI pins, latch D pins and scan_out ports, also behind repair buffers
  proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port $bterm] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match {D[HL]L*} $master])} {
          lappend sinks [list cell $inst]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
    return $sinks
  }

  # each chain as its scan_in port, where it ends and its members in shift order with their clock
  set clock_of_net {}
  set chains {}
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} { dict set inputs [clean [$bterm getName]] $bterm }
  }
  foreach start [lsort -dictionary [dict keys $inputs]] {
    set members {}
    set visited {}
    set where "the port"
    set net [[dict get $inputs $start] getNet]
    set end "is open after $where"
    while {$net ne "NULL"} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] > 1} { set end "forks after $where"; break }
      if {![llength $sinks]} { set end "is open after $where"; break }
      lassign [lindex $sinks 0] kind sink
      if {$kind eq "port"} { set end [clean [$sink getName]]; break }
      set where [clean [$sink getName]]
      if {[dict exists $visited $where]} { set end "loops at $where"; break }
      dict set visited $where 1
      set clock_net [[$sink findITerm CLK] getNet]
      set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
      if {![dict exists $clock_of_net $key]} { dict set clock_of_net $key [clock_port $clock_net] }
      lappend members [list $where [[$sink getMaster] getName] [dict get $clock_of_net $key]]
      set net NULL
      set end "is open after $where"
      foreach iterm [$sink getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
      }
    }
    lappend chains [list $start $end $members]
  }
  dict set found chains $chains
  return $found
}

# sourced with FLOORPLAN_ONLY_DESCRIBE, it only defines the procedures
if {[info exists ::env(FLOORPLAN_ONLY_DESCRIBE)]} return

if {[info exists ::env(FLOORPLAN_DB)]} {
  set description [describe_database $::env(FLOORPLAN_DB)]
  puts "floorplan of $::env(FLOORPLAN_DB)"
} elseif {[info exists ::env(FLOORPLAN_DESCRIPTION)]} {
  source $::env(FLOORPLAN_DESCRIPTION)
  puts "floorplan described in $::env(FLOORPLAN_DESCRIPTION)"
} else {
  error "set FLOORPLAN_DB or FLOORPLAN_DESCRIPTION"
}
if {[info exists ::env(FLOORPLAN_ABSTRACT)]} { puts "abstract $::env(FLOORPLAN_ABSTRACT)" }

lassign [dict get $description die] die_x0 die_y0 width height
lassign [dict get $description core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $description site] site_width row_height
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# flow settings
set settings_ok [expr {$utilization == [dict get $targets utilization] && $aspect == [dict get $targets aspect]
  && $keepout_size == [dict get $targets keepout_size] && $keepout_center eq [dict get $targets keepout_center]
  && $keepout_layers eq [dict get $targets keepout_layers] && $macro_clearance >= [dict get $targets clearance]
  && $signal_layers eq [dict get $targets signal_layers] && abs($clock_pin_fraction - [dict get $targets clock_x]) < 0.01
  && $scan_cell eq [dict get $targets scan_cell]}]
item $settings_ok "flow settings" [format "utilization %.2f, aspect %.2f, keep-out %.1f um at %s on %s, clearance %.1f um, signals %s, clk at %.3f W, scan cell %s" \
  $utilization $aspect $keepout_size $keepout_center $keepout_layers $macro_clearance [join $signal_layers -] $clock_pin_fraction $scan_cell]
set monitor_ok [expr {$corridor_width == [dict get $targets corridor_width] && $corridor_layers eq [dict get $targets corridor_layers]
  && $finger_layer eq [dict get $targets finger_layer] && $finger_width == [dict get $targets finger_width]
  && [in_table $finger_width [dict get $targets finger_width_table]] && $finger_count == [dict get $targets finger_count]
  && $finger_space == [dict get $targets finger_space] && $finger_edge == [dict get $targets finger_edge]
  && $finger_margin == [dict get $targets finger_margin]}]
item $monitor_ok "monitor settings" [format "corridor %.1f um on %s, up to %d fingers of %.3f um on %s under each strap, %.3f um apart, %.1f um in from the keep-out's sides and %.1f um from its ends" \
  $corridor_width [join $corridor_layers { and }] $finger_count $finger_width $finger_layer $finger_space $finger_edge $finger_margin]

proc need {args} {
  if {![dict exists $::description {*}$args]} { error "the description holds no [join $args { }]" }
  dict get $::description {*}$args
}

# utilization
set macro_area 0.0
foreach macro [dict get $description macros] {
  lassign $macro name master orientation x0 y0 x1 y1
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set plan [dict get $description floorplan]
set cells [dict get $description cell_area]
set taps [dict get $description tap_area]
if {[dict get $plan utilization] eq ""} {
  item 0 "utilization" "the database holds no floorplan sizing"
} else {
  set planned [expr {([dict get $plan cell_area] * (1 + [dict get $plan allowance]) + $macro_area) / $core_area}]
  item [expr {$planned <= [dict get $targets utilization] + 0.01}] \
    "utilization" [format "%.1f%% planned: %.1f um2 of cells after scan with %.0f%% allowance and %.1f um2 of macros in %.1f um2 of core (target at most %.0f%%)" \
    [expr {100 * $planned}] [dict get $plan cell_area] [expr {100 * [dict get $plan allowance]}] $macro_area $core_area [expr {100 * [dict get $targets utilization] + 1}]]
  set growth [expr {($cells + $taps) / [dict get $plan cell_area] - 1}]
  item [expr {$growth <= [dict get $plan allowance]}] "utilization, placed" \
    [format "%.1f%% (cells %.1f um2, taps %.1f um2), %.1f%% of cell growth since scan against the %.0f%% allowance" \
    [expr {100 * ($cells + $taps + $macro_area) / $core_area}] $cells $taps [expr {100 * $growth}] [expr {100 * [dict get $plan allowance]}]]
  set spare_area [need spare_area]
  puts [format "%-4s %-28s %s" NOTE "utilization with spares" [format "%.1f%%, with %.1f um2 of spare cells outside the growth allowance" \
    [expr {100 * ($cells + $taps + $spare_area + $macro_area) / $core_area}] $spare_area]]
}

# outline
lassign [dict get $targets die] frozen_width frozen_height
item [expr {$die_x0 == 0 && $die_y0 == 0 && [near $width $frozen_width 0.0005] && [near $height $frozen_height 0.0005]
  && $core_x0 >= $die_x0 && $core_y0 >= $die_y0 && $core_x1 <= $width && $core_y1 <= $height}] \
  "outline" [format "die %.3f x %.3f um (frozen %.3f x %.3f), core %.3f %.3f to %.3f %.3f" \
  $width $height $frozen_width $frozen_height $core_x0 $core_y0 $core_x1 $core_y1]

# keep-out
set size [dict get $targets keepout_size]
set center_x [expr {[lindex [dict get $targets keepout_center] 0] * $width}]
set center_y [expr {[lindex [dict get $targets keepout_center] 1] * $height}]
set hard [lsearch -all -inline -index 4 [dict get $description blockages] 0]
if {[llength $hard] != 1} {
  item 0 "keep-out" "[llength $hard] hard placement blockages, expected one"
  set keepout {0 0 0 0}
  set corridor {}
} else {
  set keepout [lrange [lindex $hard 0] 0 3]
  lassign $keepout x0 y0 x1 y1
  item [expr {[near [expr {$x1 - $x0}] $size 0.002] && [near [expr {$y1 - $y0}] $size 0.002]
    && [near [expr {($x0 + $x1) / 2}] $center_x 0.002] && [near [expr {($y0 + $y1) / 2}] $center_y 0.002]}] \
    "keep-out" [format "hard blockage %.3f x %.3f um centred at %.3f %.3f (target %.1f um at %.3f %.3f)" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $size $center_x $center_y]
  set corridor [list [expr {($x0 + $x1) / 2 - [dict get $targets corridor_width] / 2}] $y1 \
    [expr {($x0 + $x1) / 2 + [dict get $targets corridor_width] / 2}] $height]
  foreach {region area name} [list keepout $keepout keep-out corridor $corridor corridor] {
    set blocked {}
    set others {}
    foreach obstruction [dict get $description obstructions] {
      if {[same_box [lrange $obstruction 1 4] $area]} {
        lappend blocked [lindex $obstruction 0]
      } elseif {![same_box [lrange $obstruction 1 4] $keepout] && ![same_box [lrange $obstruction 1 4] $corridor]} {
        lappend others [format "%s at %.3f %.3f to %.3f %.3f" {*}$obstruction]
      }
    }
    set missing [lmap layer [dict get $targets ${region}_layers] { expr {$layer in $blocked ? [continue] : $layer} }]
    set others [lmap other $others { expr {[lindex $other 0] in $missing ? $other : [continue]} }]
    item [expr {![llength $missing]}] "$name routing" [expr {[llength $missing] ? \
      [format "no obstruction on %s equal to the %s at %.3f %.3f to %.3f %.3f%s" [join $missing {, }] $name {*}$area \
      [expr {[llength $others] ? ", but [join $others {, }]" : ""}]] : \
      [format "obstructions on %s equal to the %s at %.3f %.3f to %.3f %.3f" [join [lsort -unique $blocked] {, }] $name {*}$area]}]
  }
  set rows 0
  foreach row [dict get $description rows] {
    lassign $row rx0 ry0 rx1 ry1
    if {$rx0 < $x1 - $epsilon && $rx1 > $x0 + $epsilon && $ry0 < $y1 - $epsilon && $ry1 > $y0 + $epsilon} { incr rows }
  }
  set inside [dict get $description keepout_cells]
  item [expr {$rows == 0}] "keep-out rows" "$rows rows overlap it"
  # global placement leaves overlaps that legalization removes, so cells are judged once they sit on rows
  if {[dict get $description legalized]} {
    item [expr {$inside == 0}] "keep-out cells" "$inside cells overlap it"
  } else {
    puts [format "%-4s %-28s %s" NOTE "keep-out cells" "$inside cells overlap it before legalization, judged on the legalized placement"]
  }
}

# macros
set placed {}
foreach macro [dict get $description macros] { dict set placed [lindex $macro 0] $macro }
set problems {}
foreach {name master row orientation} $roles {
  if {![dict exists $placed $name]} { lappend problems "$name missing"; continue }
  if {[lindex [dict get $placed $name] 1] ne $master} { lappend problems "$name is a [lindex [dict get $placed $name] 1]" }
}
foreach name [dict keys $placed] {
  if {[lsearch -exact [lmap {role master row orientation} $roles { set role }] $name] < 0} { lappend problems "$name has no role" }
}
item [expr {![llength $problems]}] "macros found" [expr {[llength $problems] ? [join $problems {; }] : "[dict size $placed] srams by master and name"}]

set wrong {}
foreach {name master row orientation} $roles {
  if {![dict exists $placed $name]} continue
  set actual [lindex [dict get $placed $name] 2]
  if {$actual ni {R0 MY} || $actual ne $orientation} { lappend wrong "$name $actual (expected $orientation)" }
}
item [expr {![llength $wrong]}] "macro orientation" [expr {[llength $wrong] ? [join $wrong {; }] : "all R0 or MY with pins toward their logic"}]

set wrong {}
foreach {name master row orientation} $roles {
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] - - - x0 y0 x1 y1
  if {$row eq "north" && ![near $y1 $height]} { lappend wrong "$name top at [format %.3f $y1]" }
  if {$row eq "south" && ![near $y0 0]} { lappend wrong "$name bottom at [format %.3f $y0]" }
  if {$x0 < -$epsilon || $y0 < -$epsilon || $x1 > $width + $epsilon || $y1 > $height + $epsilon} { lappend wrong "$name outside the die" }
  # of two abutted srams only one can sit on the site grid
  set abutted 0
  foreach other [dict values $placed] {
    lassign $other - - - ox0 oy0 ox1 oy1
    if {([near $ox1 $x0] || [near $ox0 $x1]) && [on_grid $ox0 $site_width]} { set abutted 1 }
  }
  if {![on_grid $x0 0.001] || ![on_grid $y0 0.001] || !([on_grid $x0 $site_width] || $abutted) || ![on_grid [expr {$y0 - $core_y0}] $row_height]} {
    lappend wrong "$name at [format {%.3f %.3f} $x0 $y0] is off the manufacturing, site or row grid"
  }
}
item [expr {![llength $wrong]}] "macro rows and grid" [expr {[llength $wrong] ? [join $wrong {; }] : "north row on the north edge, south row on the south edge, on the site and row grid"}]

# clearances: at least the target, or back-to-back abutment; the die edge may be touched
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  set overlap [expr {$bx0 < $ax1 - $::epsilon && $ax0 < $bx1 - $::epsilon && $by0 < $ay1 - $::epsilon && $ay0 < $by1 - $::epsilon}]
  return [list [expr {$overlap ? -1 : hypot($dx, $dy)}] $dx $dy]
}
proc back_side {orientation} { expr {$orientation eq "MY" ? "west" : "east"} }
set clearance [dict get $targets clearance]
set wrong {}
set closest $width
set names [dict keys $placed]
for {set i 0} {$i < [llength $names]} {incr i} {
  set first [dict get $placed [lindex $names $i]]
  for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
    set second [dict get $placed [lindex $names $j]]
    lassign [gap [lrange $first 3 6] [lrange $second 3 6]] distance dx dy
    if {$distance < 0} { lappend wrong "[lindex $first 0] overlaps [lindex $second 0]"; continue }
    if {$distance >= $clearance - $epsilon} { set closest [expr {min($closest, $distance)}]; continue }
    set left [expr {[lindex $first 3] < [lindex $second 3] ? $first : $second}]
    set right [expr {[lindex $first 3] < [lindex $second 3] ? $second : $first}]
    set abutted [expr {$distance < $epsilon && [near [lindex $left 5] [lindex $right 3]]
      && [back_side [lindex $left 2]] eq "east" && [back_side [lindex $right 2]] eq "west"}]
    if {!$abutted} { lappend wrong "[lindex $first 0] and [lindex $second 0] [format %.2f $distance] um apart" }
  }
  lassign [gap [lrange $first 3 6] $keepout] distance
  if {$distance < $clearance - $epsilon} { lappend wrong "[lindex $first 0] [format %.2f $distance] um from the keep-out" }
  lassign [lrange $first 3 6] x0 y0 x1 y1
  foreach edge [list $x0 $y0 [expr {$width - $x1}] [expr {$height - $y1}]] {
    if {$edge > $epsilon && $edge < $clearance - $epsilon} { lappend wrong "[lindex $first 0] [format %.2f $edge] um from the die edge" }
  }
}
item [expr {![llength $wrong]}] "macro clearances" [expr {[llength $wrong] ? [join $wrong {; }] : [format "abutted back to back or at least %.2f um apart (target %.1f um)" $closest $clearance]}]

# spare islands
set islands [need spare_islands]
set spare_masters [lsort [dict get $targets spare_masters]]
set spare_count 0
set wrong {}
foreach island $islands {
  lassign $island name x0 y0 x1 y1 masters fixed kept used
  incr spare_count [llength $masters]
  if {$masters ne $spare_masters} { lappend wrong "$name holds [join $masters { }]" }
  if {$fixed != [llength $masters]} { lappend wrong "$name has [expr {[llength $masters] - $fixed}] cells not fixed" }
  if {$kept != [llength $masters]} { lappend wrong "$name has [expr {[llength $masters] - $kept}] cells not dont_touch" }
}
set logic [need logic_cells]
set share [expr {$logic ? double($spare_count) / ($logic + $spare_count) : 0}]
lassign [dict get $targets spare_share] lowest highest
if {$share < $lowest || $share > $highest} { lappend wrong [format "%.2f%% of the cells" [expr {100 * $share}]] }
set used [tcl::mathop::+ 0 {*}[lmap island $islands { lindex $island 8 }]]
item [expr {[llength $islands] && ![llength $wrong]}] "spare cells" [expr {[llength $wrong] || ![llength $islands] ? \
  [expr {[llength $islands] ? [join [lrange $wrong 0 9] {; }] : "no spare island"}] : \
  [format "%d islands of %d cells, %d spares (%.2f%% of %d logic and spare cells, target %.1f%% to %.1f%%), %.1f um2, all fixed and dont_touch, %d in use" \
  [llength $islands] [llength $spare_masters] $spare_count [expr {100 * $share}] [expr {$logic + $spare_count}] [expr {100 * $lowest}] [expr {100 * $highest}] \
  [need spare_area] $used]}]

set halo [dict get $targets macro_halo]
set areas [list keep-out $keepout]
if {[llength $corridor]} { lappend areas corridor $corridor }
foreach macro [dict values $placed] {
  lassign $macro name - - x0 y0 x1 y1
  lappend areas "halo of $name" [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}
set wrong {}
foreach island $islands {
  lassign $island name x0 y0 x1 y1
  foreach {area box} $areas {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 - $epsilon && $x1 > $bx0 + $epsilon && $y0 < $by1 - $epsilon && $y1 > $by0 + $epsilon} {
      lappend wrong [format "%s at %.3f %.3f in the %s" $name $x0 $y0 $area]
    }
  }
}
item [expr {[llength $islands] && ![llength $wrong]}] "spare placement" [expr {[llength $wrong] || ![llength $islands] ? \
  [expr {[llength $islands] ? [join [lrange $wrong 0 9] {; }] : "no spare island"}] : \
  [format "every island outside the keep-out, the corridor and the macro halos of %.1f um" $halo]}]

set reach [dict get $targets spare_lane_reach]
set fields [need extrinsic_fields]
set wrong {}
set farthest 0.0
foreach engine {0 1 2 3} {
  set boxes [lmap field $fields { expr {[lindex $field 0] == $engine && [lindex $field 6] == 6 ? [lrange $field 2 5] : [continue]} }]
  if {[llength $boxes] != 2} { lappend wrong "lane $engine has [llength $boxes] complete fields"; continue }
  set distances {}
  foreach island $islands {
    lassign $island name x0 y0 x1 y1
    set nearest ""
    foreach box $boxes {
      lassign [gap [list $x0 $y0 $x1 $y1] $box] distance
      set distance [expr {max($distance, 0)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    lappend distances $nearest
  }
  set distances [lsort -real $distances]
  if {[llength $distances] < 2 || [lindex $distances 1] > $reach} {
    lappend wrong [format "lane %d has %d islands within %.1f um" $engine [llength [lmap d $distances { expr {$d <= $reach ? 1 : [continue]} }]] $reach]
  } else {
    set farthest [expr {max($farthest, [lindex $distances 1])}]
  }
}
item [expr {![llength $wrong]}] "spares by the lanes" [expr {[llength $wrong] ? [join $wrong {; }] : \
  [format "two islands within %.1f um of each lane's extrinsic registers (target %.1f um)" $farthest $reach]}]

# pins
proc side {x0 y0 x1 y1} {
  global width height epsilon
  if {$x0 < $epsilon} { return west }
  if {$x1 > $width - $epsilon} { return east }
  if {$y1 > $height - $epsilon} { return north }
  if {$y0 < $epsilon} { return south }
  return inside
}
set metric1 [expr {[dict exists $placed {g_engine[1].u_metric_ram.u_macro}] ? [lindex [dict get $placed {g_engine[1].u_metric_ram.u_macro}] 5] : 0}]
set bank0 [expr {[dict exists $placed {u_extrinsic_store.g_bank[0].u_ram.u_macro}] ? [lrange [dict get $placed {u_extrinsic_store.g_bank[0].u_ram.u_macro}] 3 4] : {0 0}}]
set groups {metric 0 links 0 north 0}
set wrong {}
set clock_x ""
foreach pin [dict get $description pins] {
  lassign $pin name layer x0 y0 x1 y1
  set where [side $x0 $y0 $x1 $y1]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[string match met_* $name]} {
    dict incr groups metric
    if {$where ne "west" || $y < 0.25 * $height || $y > 0.75 * $height} { lappend wrong "$name $where at y [format %.2f $y]" }
  } elseif {[string match post_* $name] || [string match ext_* $name]} {
    dict incr groups links
    if {$where ne "east" || $y1 > [lindex $bank0 1] + $epsilon} { lappend wrong "$name $where at y [format %.2f $y]" }
  } elseif {[regexp {^(reg_.*|scan_.*|clk|clk_reg|rst_n|rst_reg_n)$} $name]} {
    dict incr groups north
    if {$where ne "north" || $x0 < $metric1 - $epsilon || $x1 > [lindex $bank0 0] + $epsilon} { lappend wrong "$name $where at x [format %.2f $x]" }
    if {$name eq "clk"} { set clock_x $x }
  } else {
    lappend wrong "$name has no edge"
  }
}
dict for {group count} $groups { if {!$count} { lappend wrong "no $group pins" } }
item [expr {![llength $wrong]}] "pin sides" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : \
  "[dict get $groups metric] metric pins mid-west, [dict get $groups links] link pins east below extrinsic bank 0, [dict get $groups north] north between metric sram 1 and extrinsic bank 0"}]
set target_x [expr {[dict get $targets clock_x] * $width}]
item [expr {$clock_x ne "" && abs($clock_x - $target_x) <= 0.02 * $width}] "clock pin" \
  [expr {$clock_x eq "" ? "clk not found" : [format "clk at x %.2f um (target %.2f)" $clock_x $target_x]}]

# layers
lassign [dict get $targets signal_layers] lowest highest
set wrong {}
foreach pin [dict get $description pins] {
  set index [layer_index [lindex $pin 1]]
  if {$index < [layer_index $lowest] || $index > [layer_index $highest]} { lappend wrong "pin [lindex $pin 0] on [lindex $pin 1]" }
}
item [expr {![llength $wrong]}] "signal layers" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : \
  "pins on [join [lsort -unique [lmap pin [dict get $description pins] { lindex $pin 1 }]] {, }], routing $lowest to $highest in the settings"}]

# supply: rails on M1 and M2, M8 rails and M9 straps; other layers carry only via landings
set wrong {}
set supply [dict get $description supply]
foreach layer [dict get $targets supply_layers] { if {![dict exists $supply $layer]} { lappend wrong "nothing on $layer" } }
dict for {layer shape} $supply {
  lassign $shape kinds longest
  if {$layer in [dict get $targets supply_layers]} continue
  if {$layer in {M1 M2} && $kinds eq "FOLLOWPIN"} continue
  if {$longest <= $strap_width + $epsilon} continue
  lappend wrong "$layer carries [join $kinds /] shapes up to [format %.2f $longest] um long"
}
if {[dict get $description supply_pins] ne [lindex [dict get $targets supply_layers] end]} { lappend wrong "supply pins on [dict get $description supply_pins]" }
item [expr {![llength $wrong]}] "supply layers" [expr {[llength $wrong] ? [join $wrong {; }] : \
  "rails on M1 and M2, mesh on [join [dict get $targets supply_layers] { and }], landings on [join [lmap layer [dict keys $supply] { expr {$layer in {M1 M2 M8 M9} ? [continue] : $layer} }] {, }], pins on [dict get $description supply_pins]"}]

# monitor access

proc rounded {shapes} { lsort [lmap shape $shapes { list [lindex $shape 0] {*}[lmap value [lrange $shape 1 4] { format %.3f $value }] }] }

proc shape_text {shape} { format "%s at %.3f %.3f to %.3f %.3f" {*}$shape }

# entries of a region's kinds on the given layers, each {layer count example}
proc region_hits {region kinds layers} {
  set hits {}
  foreach kind $kinds {
    dict for {layer entry} [need regions $region $kind] {
      if {$layer in $layers} { lappend hits [list $layer {*}$entry] }
    }
  }
  return $hits
}

proc hits_text {hits} {
  join [lmap hit [lrange $hits 0 4] { lassign $hit layer count example; format "%d on %s, first %s" $count $layer [shape_text $example] }] {; }
}

proc layer_list {layers} {
  set indices [lsort -integer [lmap layer $layers { layer_index $layer }]]
  set first [lindex $::layer_order [lindex $indices 0]]
  set last [lindex $::layer_order [lindex $indices end]]
  expr {[llength $indices] > 2 && [lindex $indices end] - [lindex $indices 0] == [llength $indices] - 1 ? "$first to $last" : [join $layers { and }]}
}

# with FLOORPLAN_ABSTRACT the database is the routed one and the abstract written from it is checked too
set final [info exists ::env(FLOORPLAN_ABSTRACT)]
set keepout_blocked [dict get $targets keepout_layers]
set corridor_blocked [dict get $targets corridor_layers]
set finger_layer_target [dict get $targets finger_layer]
# a supply stack that reaches M5 or M7 also lands on M6, so supply is held off M5 to M7 in the corridor,
# while signal wires may still cross it on M6
set corridor_indices [lsort -integer [lmap layer $corridor_blocked { layer_index $layer }]]
set corridor_supply_blocked [lrange $layer_order [lindex $corridor_indices 0] [lindex $corridor_indices end]]

if {![llength $corridor]} {
  item 0 "monitor access" "no keep-out to take the regions from"
} else {
  set fingers [need fingers]
  set straps [need straps]
  set table [dict get $targets finger_width_table]
  set widest [dict get $targets finger_width]
  set shortest [dict get $targets finger_length]
  lassign $keepout kx0 ky0 kx1 ky1
  set wrong {}
  if {![llength $fingers]} { lappend wrong "no $finger_layer_target fingers in the keep-out" }
  set widths {}
  set lengths {}
  foreach finger $fingers {
    lassign $finger net x0 y0 x1 y1
    set across [expr {min($x1 - $x0, $y1 - $y0)}]
    set along [expr {max($x1 - $x0, $y1 - $y0)}]
    dict set widths [format %.3f $across] 1
    lappend lengths $along
    set where [format "%s finger at x %.3f" $net $x0]
    if {![in_table $across $table] || $across > $widest + $epsilon} { lappend wrong [format "%s is %.3f um wide" $where $across] }
    if {$along < $shortest - $epsilon} { lappend wrong [format "%s is %.3f um long" $where $along] }
    if {$x0 < $kx0 - $epsilon || $y0 < $ky0 - $epsilon || $x1 > $kx1 + $epsilon || $y1 > $ky1 + $epsilon} { lappend wrong "$where leaves the keep-out" }
    set under 0
    foreach strap $straps {
      lassign $strap strap_net sx0 sy0 sx1 sy1
      if {$strap_net eq $net && $sx0 <= $x0 + $epsilon && $sy0 <= $y0 + $epsilon && $sx1 >= $x1 - $epsilon && $sy1 >= $y1 - $epsilon} { set under 1 }
    }
    if {!$under} { lappend wrong "$where is under no M9 strap of $net" }
  }
  foreach strap $straps {
    lassign $strap strap_net sx0 - sx1
    set below [lmap finger $fingers { lassign $finger net x0 - x1; expr {$net eq $strap_net && $x0 >= $sx0 - $epsilon && $x1 <= $sx1 + $epsilon ? 1 : [continue]} }]
    if {![llength $below]} { lappend wrong [format "the %s strap at x %.3f has no finger" $strap_net $sx0] }
  }
  item [expr {![llength $wrong]}] "supply fingers" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : \
    [format "%d on %s, %s um wide (table %s, at most %.3f), %.3f um long, each under an M9 strap of its own net in the keep-out, %d straps landed" \
    [llength $fingers] $finger_layer_target [join [dict keys $widths] {, }] [join $table { }] $widest [tcl::mathfunc::min {*}$lengths] [llength $straps]]}]

  set drawn [rounded $fingers]
  set planned [rounded [need monitor_fingers]]
  set extra [lmap finger $drawn { expr {$finger in $planned ? [continue] : $finger} }]
  set absent [lmap finger $planned { expr {$finger in $drawn ? [continue] : $finger} }]
  item [expr {![llength $extra] && ![llength $absent]}] "fingers as planned" [expr {[llength $extra] || [llength $absent] ? \
    [join [concat [lmap finger [lrange $extra 0 2] { format "drawn but not planned: %s" [shape_text $finger] }] \
    [lmap finger [lrange $absent 0 2] { format "planned but not drawn: %s" [shape_text $finger] }]] {; }] : \
    "the [llength $drawn] fingers drawn are those that the straps, the $finger_layer_target tracks and the settings give"}]

  # supply in the regions
  set hits [concat [region_hits keepout supply $keepout_blocked] \
    [lmap hit [region_hits keepout finger $keepout_blocked] { expr {[lindex $hit 0] eq $finger_layer_target ? [continue] : $hit} }]]
  set landed [lmap hit [region_hits keepout finger $finger_layer_target] { lindex $hit 1 }]
  item [expr {![llength $hits]}] "keep-out supply" [expr {[llength $hits] ? [hits_text $hits] : \
    [format "nothing on %s but the %d %s fingers and the %d cuts within them" [layer_list $keepout_blocked] [llength $fingers] $finger_layer_target \
    [expr {[tcl::mathop::+ 0 {*}$landed] - [llength $fingers]}]]}]

  set hits [region_hits corridor {supply finger} $corridor_supply_blocked]
  set present [lmap {layer entry} [need regions corridor supply] { format "%s %d" $layer [lindex $entry 0] }]
  item [expr {![llength $hits]}] "corridor supply" [expr {[llength $hits] ? [hits_text $hits] : \
    "nothing on [layer_list $corridor_supply_blocked], shapes by layer [join $present {, }]"}]

  # routed database
  if {$final} {
    foreach {region name blocked} [list keepout keep-out $keepout_blocked corridor corridor $corridor_blocked] {
      foreach {kind label} {wire "signal wires" via "signal vias" fill fill} {
        set hits [region_hits $region $kind $blocked]
        set present [lmap {layer entry} [need regions $region $kind] { expr {$layer in $blocked ? [continue] : "$layer [lindex $entry 0]"} }]
        item [expr {![llength $hits]}] "$name $label" [expr {[llength $hits] ? [hits_text $hits] : \
          "none on [layer_list $blocked][expr {[llength $present] ? ", by layer elsewhere [join $present {, }]" : ""}]"}]
      }
    }
  }
}

# abstract
# The obstructions must leave each region open on its layers and cover the rest of the outline on every
# metal layer, and the fingers must be the only M7 shapes of the supply pins.
proc read_abstract {file} {
  global design
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set found 0
  set section ""
  set pins {}
  set obstructions {}
  foreach line $lines {
    set text [string trim $line]
    if {$section eq ""} {
      if {$text eq "MACRO $design"} { set section macro; set found 1 }
      continue
    }
    if {$section eq "macro"} {
      if {[regexp {^PIN (\S+)$} $text -> pin]} { set section pin; set layer "" }
      if {$text eq "OBS"} { set section obstruction; set layer "" }
      if {$text eq "END $design"} break
      continue
    }
    if {($section eq "pin" && $text eq "END $pin") || ($section eq "obstruction" && $text eq "END")} { set section macro; continue }
    if {[regexp {^LAYER (\S+)} $text -> layer]} continue
    if {[regexp {^(POLYGON|VIA)\M} $text]} { error "$file holds a shape that is no rectangle: $text" }
    if {![string match "RECT*" $text]} continue
    if {![regexp {^RECT\s+(?:MASK\s+\d+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;$} $text -> ax ay bx by]} {
      error "$file holds an unreadable rectangle: $text"
    }
    set rect [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
    if {$section eq "pin"} {
      dict lappend pins $pin [list $layer {*}$rect]
    } else {
      dict lappend obstructions $layer $rect
    }
  }
  return [list found $found pins $pins obstructions $obstructions]
}

# area of a box covered by the union of rectangles, by strips between their x edges
proc covered {rects area} {
  lassign $area ax0 ay0 ax1 ay1
  set clipped {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $ax0)}]
    set y0 [expr {max($y0, $ay0)}]
    set x1 [expr {min($x1, $ax1)}]
    set y1 [expr {min($y1, $ay1)}]
    if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
  }
  set edges [lsort -real -unique [concat {*}[lmap rect $clipped { list [lindex $rect 0] [lindex $rect 2] }]]]
  set total 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans [lsort -real -index 0 [lmap rect $clipped { expr {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right ? [list [lindex $rect 1] [lindex $rect 3]] : [continue]} }]]
    set top $ay0
    foreach span $spans {
      lassign $span low high
      if {$high > $top} {
        set total [expr {$total + ($high - max($low, $top)) * ($right - $left)}]
        set top $high
      }
    }
  }
  return $total
}
proc box_area {area} { lassign $area x0 y0 x1 y1; expr {($x1 - $x0) * ($y1 - $y0)} }

if {$final && [llength $corridor]} {
  set file $::env(FLOORPLAN_ABSTRACT)
  set metals [lsearch -all -inline -regexp $layer_order {^M[0-9]+$}]
  if {![file isfile $file]} {
    item 0 "abstract" "no file at '$file'"
  } elseif {![dict get [set abstract [read_abstract $file]] found]} {
    item 0 "abstract" "$file holds no MACRO $design"
  } else {
    set pins [dict get $abstract pins]
    set obstructions [dict get $abstract obstructions]

    set wrong {}
    foreach net {VDD VSS} {
      if {![dict exists $pins $net]} { lappend wrong "no PIN $net"; continue }
      set shapes [lmap shape [dict get $pins $net] { expr {[lindex $shape 0] eq $finger_layer_target ? [list $net {*}[lrange $shape 1 4]] : [continue]} }]
      set wanted [rounded [lmap finger $fingers { expr {[lindex $finger 0] eq $net ? $finger : [continue]} }]]
      set shapes [rounded $shapes]
      foreach shape $shapes { if {$shape ni $wanted} { lappend wrong "$net has [shape_text $shape], which is no finger" } }
      foreach finger $wanted { if {$finger ni $shapes} { lappend wrong [format "%s has no pin shape on its finger at %.3f %.3f to %.3f %.3f" {*}$finger] } }
    }
    item [expr {![llength $wrong]}] "abstract supply pins" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : \
      "the $finger_layer_target shapes of VDD and VSS are exactly the [llength $fingers] fingers of the database"}]

    foreach {area name blocked} [list $keepout keep-out $keepout_blocked $corridor corridor $corridor_blocked] {
      set wrong {}
      foreach layer $metals {
        set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set part [covered $rects $area]
        if {$layer in $blocked && $part > $epsilon} { lappend wrong [format "%s obstructs %.3f um2 of it" $layer $part] }
        if {$layer ni $blocked && $part < [box_area $area] - $epsilon} { lappend wrong [format "%s leaves %.3f um2 of it open" $layer [expr {[box_area $area] - $part}]] }
      }
      item [expr {![llength $wrong]}] "abstract $name" [expr {[llength $wrong] ? [join $wrong {; }] : \
        "open on [layer_list $blocked], obstructed on [join [lmap layer $metals { expr {$layer in $blocked ? [continue] : $layer} }] {, }]"}]
    }

    set wrong {}
    set outline [list $die_x0 $die_y0 $width $height]
    foreach layer $metals {
      if {![dict exists $obstructions $layer]} { lappend wrong "no obstruction on $layer"; continue }
      set opened {}
      if {$layer in $keepout_blocked} { lappend opened $keepout }
      if {$layer in $corridor_blocked} { lappend opened $corridor }
      set part [covered [concat [dict get $obstructions $layer] $opened] $outline]
      if {$part < [box_area $outline] - $epsilon} { lappend wrong [format "%s leaves %.3f um2 open outside the regions" $layer [expr {[box_area $outline] - $part}]] }
    }
    item [expr {![llength $wrong]}] "abstract obstructions" [expr {[llength $wrong] ? [join $wrong {; }] : \
      "[join $metals {, }] obstruct the whole outline outside the regions that they open"}]
  }
}

# scan chains
# timing repair may give a scan flop another threshold voltage, and the recursion loops' registers
# are the strongest scan flop, which leaves each the same flop
proc is_latch {master} { string match {D[HL]L*} $master }
proc is_scan_flop {master} {
  global scan_master
  expr {[regsub {x[1-4]_ASAP7_75t_(R|L|SL)$} $master {}] eq [regsub {x[1-4]_ASAP7_75t_(R|L|SL)$} $scan_master {}]}
}
set chains [dict get $description chains]
set chain_count [dict get $targets scan_chains]
set scan_master [dict get $targets scan_cell]
set lockup_master [dict get $targets lockup_cell]

set wrong {}
if {[llength $chains] != $chain_count} { lappend wrong "[llength $chains] scan_in ports" }
set index 0
set flops 0
foreach chain $chains {
  lassign $chain start end members
  if {$start ne "scan_in\[$index\]"} { lappend wrong "chain $index starts at $start" }
  if {$end ne "scan_out\[$index\]"} { lappend wrong [expr {[string match scan_out* $end] ? "$start ends at $end" : "$start $end"}] }
  set unknown {}
  foreach member $members {
    lassign $member name master clock
    if {![is_latch $master]} { incr flops }
    if {$clock ni {clk clk_reg}} { lappend unknown $name }
  }
  if {[llength $unknown]} { lappend wrong "$start has [llength $unknown] members on neither clk nor clk_reg, first [lindex $unknown 0]" }
  incr index
}
item [expr {![llength $wrong]}] "scan chains" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : \
  "$chain_count chains from scan_in\[i\] to scan_out\[i\], $flops flops, every member on clk or clk_reg"}]

set on_chains {}
set wrong {}
foreach chain $chains {
  foreach member [lindex $chain 2] {
    lassign $member name master
    if {[is_latch $master]} continue
    dict lappend on_chains $name [lindex $chain 0]
    if {![is_scan_flop $master]} { lappend wrong "$name on [lindex $chain 0] is a $master" }
  }
}
set unchained {}
set scan_flops 0
set sizes {}
foreach cell [dict get $description sequential] {
  lassign $cell name master
  if {![is_scan_flop $master]} continue
  incr scan_flops
  dict incr sizes [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
  if {![dict exists $on_chains $name]} { lappend unchained $name }
}
if {[llength $unchained]} { lappend wrong "[llength $unchained] on no chain, first [lindex $unchained 0]" }
dict for {name starts} $on_chains {
  if {[llength $starts] > 1} { lappend wrong "$name on [join $starts { and }]" }
}
item [expr {![llength $wrong]}] "scan flops" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : \
  "$scan_flops scan flops ([join [lmap {size count} [lsort -stride 2 $sizes] { format "%d %s" $count $size }] {, }], any threshold voltage), each on exactly one chain"}]

set chained_latches {}
foreach chain $chains {
  foreach member [lindex $chain 2] {
    if {[is_latch [lindex $member 1]]} { dict set chained_latches [lindex $member 0] 1 }
  }
}
set others {}
set lockups 0
foreach cell [dict get $description sequential] {
  lassign $cell name master
  if {[is_scan_flop $master]} continue
  if {$master eq $lockup_master && [dict exists $chained_latches $name]} { incr lockups; continue }
  dict lappend others $master $name
}
set wrong [lmap {master names} $others { format "%d %s left, first %s" [llength $names] $master [lindex $names 0] }]
item [expr {![llength $wrong]}] "flop masters" [expr {[llength $wrong] ? [join $wrong {; }] : \
  "only [regsub {x1_ASAP7_75t_(R|L|SL)$} $scan_master {}] flops and $lockups $lockup_master on the chains, spare flops apart"}]

set lengths [lmap chain $chains { llength [lmap member [lindex $chain 2] { expr {[is_latch [lindex $member 1]] ? [continue] : 1} }] }]
set limit [dict get $targets chain_balance]
if {![llength $lengths] || [tcl::mathfunc::min {*}$lengths] == 0} {
  item 0 "chain balance" "a chain holds no flop"
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  item [expr {$longest <= (1 + $limit) * $shortest}] "chain balance" [format "%d to %d flops, the longest %.1f%% over the shortest (target %.0f%%)" \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] [expr {100 * $limit}]]
}

# a passage between the clocks holds exactly one lockup latch, clocked by the clock it leaves
set wrong {}
set passages {}
foreach chain $chains {
  lassign $chain start end members
  set previous {}
  set between {}
  foreach member $members {
    lassign $member name master clock
    if {[is_latch $master]} { lappend between $member; continue }
    set previous_clock [lindex $previous 2]
    if {[llength $previous] && $previous_clock ne $clock} {
      dict incr passages "$previous_clock to $clock"
      if {[llength $between] != 1} {
        lappend wrong "$start passes from $previous_clock to $clock at $name with [llength $between] latches"
      } else {
        lassign [lindex $between 0] latch latch_master latch_clock
        if {$latch_master ne $lockup_master || $latch_clock ne $previous_clock} { lappend wrong "$latch on $start is a $latch_master on $latch_clock" }
      }
    } else {
      foreach latch $between { lappend wrong "[lindex $latch 0] on $start is at no passage" }
    }
    set previous $member
    set between {}
  }
  foreach latch $between { lappend wrong "[lindex $latch 0] on $start is at no passage" }
}
set figure [join [lmap {passage count} $passages { format "%d from %s" $count $passage }] {, }]
item [expr {![llength $wrong]}] "lockup latches" [expr {[llength $wrong] ? [join [lrange $wrong 0 9] {; }] : \
  [expr {[dict size $passages] ? "one $lockup_master at each passage ($figure)" : "no passage between clk and clk_reg"}]}]

set wrong {}
foreach chain $chains {
  set chain_flops [lmap member [lindex $chain 2] { expr {[is_latch [lindex $member 1]] ? [continue] : [lindex $member 0]} }]
  if {[string match *sync_meta* [lindex $chain_flops end]]} { lappend wrong "[lindex $chain 0] ends on [lindex $chain_flops end]" }
}
item [expr {![llength $wrong]}] "chain ends" [expr {[llength $wrong] ? [join $wrong {; }] : \
  "no chain ends on the first stage of a synchronizer (*sync_meta*)"}]

set wrong {}
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set shapes [lsearch -all -inline -exact -index 0 [dict get $description pins] $port]
    if {![llength $shapes]} { lappend wrong "$port has no pin" }
    foreach shape $shapes {
      set where [side {*}[lrange $shape 2 5]]
      if {$where ne "north"} { lappend wrong "$port $where" }
    }
  }
}
item [expr {![llength $wrong]}] "scan ports" [expr {[llength $wrong] ? [join $wrong {; }] : \
  "scan_in and scan_out 0 to [expr {$chain_count - 1}] on the north edge"}]

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures items)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
