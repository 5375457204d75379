source flow/settings.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $thread_count
suppress_message STA 1212

proc read_libraries {} {
  global slow_corner liberty_flavors macro_masters lib_dir
  foreach lib [kit_libs $slow_corner $liberty_flavors] { read_liberty $lib }
  foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
}

proc keep_flop_sizes {} {
  global kept_sequential
  set_dont_use [get_lib_cells [lmap pattern $kept_sequential { expr {"*/$pattern"} }]]
}

# the placement stages' repair keeps every cell that it adds or sizes on RVT
proc keep_placement_vt {} {
  set_dont_use [get_lib_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}]
}

# a warning while reading means a name that matched nothing
proc read_constraints {file} {
  if {[catch { tee -variable messages -quiet [list read_sdc $file] } failure]} {
    error "reading $file failed: $failure"
  }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    error "$file does not read cleanly"
  }
}

# scan_en is left free in the flow, so that its net gets buffered and shift paths get repaired.
# Each mode holds it by case analysis.
proc read_flow_constraints {} {
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
  # scan_en changes only between shift and capture, at the 10 ns shift period
  set_multicycle_path 8 -setup -from [get_ports scan_en]
  set_multicycle_path 7 -hold -from [get_ports scan_en]
}

# The port buffers are dont_touch so that setup repair cannot take them out, as it did on eight
# ports. Buffering and hold repair must insert cells beside them, which dont_touch forbids
# (RSZ-3006 before a scan_out buffer, RSZ-3009 at a port), so they are free for those alone.
proc with_port_buffers_free {script} {
  set block [ord::get_db_block]
  set kept [lmap inst [$block getInsts] { if {[$inst isDoNotTouch] && ![is_spare $inst]} { $inst getName } else continue }]
  foreach name $kept { [$block findInst $name] setDoNotTouch 0 }
  set failed [catch { uplevel 1 $script } message options]
  foreach name $kept {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "repair removed the port buffer $name" }
    $inst setDoNotTouch 1
  }
  if {$failed} { return -options $options $message }
}

proc is_spare {inst} { string match $::spare_prefix* [$inst getName] }

# The extrinsic registers' clock pins take a setup uncertainty that raises their margin to
# extrinsic_margin while the script repairs with stage_margin elsewhere. A pin's uncertainty replaces
# the clock's, so the mode's own is added to it.
proc sdc_uncertainty {kind} {
  set channel [open constraints/func.sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line "^set_clock_uncertainty -$kind (\\S+) \\\[all_clocks\\\]\$" $text -> value]} {
    error "constraints/func.sdc gives no $kind uncertainty for all clocks"
  }
  return $value
}

proc extrinsic_clock_pins {} {
  set pins [get_pins -of_objects [get_cells $::extrinsic_registers] -filter "name == CLK"]
  if {[llength $pins] != 48} { error "expected the clock pins of 48 extrinsic registers, found [llength $pins]" }
  return $pins
}

proc with_extrinsic_margin {stage_margin script} {
  set pins [extrinsic_clock_pins]
  set_clock_uncertainty -setup [expr {[sdc_uncertainty setup] + $::extrinsic_margin - $stage_margin}] $pins
  set failed [catch { uplevel 1 $script } message options]
  unset_clock_uncertainty -setup $pins
  if {$failed} { return -options $options $message }
}

# setup slack of the extrinsic registers, bit 0 of each field apart, and the spare islands nearest
# to each lane's register
proc extrinsic_report {} {
  set block [ord::get_db_block]
  set islands {}
  foreach inst [$block getInsts] {
    if {![regexp "^$::spare_prefix\\d+" [$inst getName] island]} continue
    lassign [$inst getLocation] x y
    dict lappend islands $island [list $x $y]
  }
  set lines {}
  set worst_bit0 ""
  set worst_all ""
  foreach engine {0 1 2 3} {
    set slacks {}
    set points {}
    foreach cell [get_cells "g_engine?$engine?.u_llr_lane.extrinsic*"] {
      regexp {extrinsic\[([0-9]+)\]} [get_full_name $cell] -> bit
      set slack [get_property [get_pins [get_full_name $cell]/D] slack_max]
      if {$worst_all eq "" || $slack < $worst_all} { set worst_all $slack }
      if {$bit % 6 == 0} {
        dict set slacks $bit $slack
        if {$worst_bit0 eq "" || $slack < $worst_bit0} { set worst_bit0 $slack }
      }
      lappend points [[sta::sta_to_db_inst $cell] getLocation]
    }
    set distances {}
    dict for {island corners} $islands {
      set nearest ""
      foreach corner $corners {
        foreach point $points {
          set distance [um [expr {abs([lindex $corner 0] - [lindex $point 0]) + abs([lindex $corner 1] - [lindex $point 1])}]]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
      }
      lappend distances [list $island $nearest]
    }
    set distances [lrange [lsort -real -index 1 $distances] 0 1]
    lappend lines [format "  lane %d: bit 0 %.1f ps, bit 6 %.1f ps; nearest islands %s" $engine \
      [dict get $slacks 0] [dict get $slacks 6] [join [lmap entry $distances { format "%s at %.1f um" {*}$entry }] ", "]]
  }
  return [concat [list [format "extrinsic registers (SS, setup): bit 0 of each field %.1f ps, all 48 %.1f ps (margin %d ps), %d spare islands" \
    $worst_bit0 $worst_all $::extrinsic_margin [dict size $islands]]] $lines]
}

proc check_constraints {{checks {}}} {
  tee -variable messages -quiet [list check_setup -verbose {*}$checks]
  puts -nonewline $messages
  if {[string trim $messages] ne ""} { error "check_setup found unconstrained endpoints, unclocked registers or missing delays" }
}

proc odb_name {object} { string map {\\[ [ \\] ]} [$object getName] }

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {microns} { ord::microns_to_dbu $microns }

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# stage reports
proc define_path_groups {} {
  global path_groups
  foreach {name from to} $path_groups {
    group_path -name $name -from [get_cells $from] -to [get_cells $to]
  }
  set srams [get_cells -filter "ref_name =~ fakeram_*" *]
  group_path -name sram -from $srams
  group_path -name sram -to $srams
  group_path -name ports -from [all_inputs]
  group_path -name ports -to [all_outputs]
}

proc group_slack {group} {
  tee -variable text -quiet [list report_checks -path_delay max -path_group $group \
    -group_path_count 100000 -endpoint_path_count 1 -format end]
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}]; incr count }
  }
  return [list $worst $total $count]
}

proc stage_report {stage} {
  global reports
  file delete $reports/$stage.paths
  set channel [open $reports/$stage.txt w]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cells [expr {$cells + $area}] }
  }
  puts $channel [format "instances %d, standard cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    [llength [$block getInsts]] $cells $macro_area $core_area [expr {100.0 * ($cells + $macro_area) / $core_area}]]
  puts $channel [format "worst slack %.1f ps, total negative slack %.1f ps (SS, setup)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  foreach line [extrinsic_report] { puts $channel $line }
  define_path_groups
  puts $channel [format "%-12s %12s %14s %10s" group "worst (ps)" "negative (ps)" failing]
  set groups {}
  foreach {name from to} $::path_groups { lappend groups $name }
  lappend groups sram ports clk clk_reg
  foreach group $groups {
    lassign [group_slack $group] worst total count
    if {$worst eq ""} { set worst "-" } else { set worst [format %.1f $worst] }
    puts $channel [format "%-12s %12s %14.1f %10d" $group $worst $total $count]
  }
  close $channel
  foreach group $groups {
    tee -file $reports/$stage.paths -append -quiet [list report_checks -path_delay max -path_group $group \
      -fields {fanout capacitance slew} -digits 1]
  }
  puts [exec cat $reports/$stage.txt]
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
}

# every supply pin on its net, and with grid, every placed cell on a rail of the grid
proc check_supplies {{grid 1}} {
  global reports
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open "[odb_name $inst]/[[$iterm getMTerm] getName]" }
    }
  }
  if {[llength $open]} { error "[llength $open] supply pins are unconnected, for example [lrange $open 0 4]" }
  if {!$grid} return
  foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file $reports/grid_$net.rpt } failure]} {
      error "$net fails the grid check: $failure"
    }
  }
}

proc congestion_report {stage} {
  global reports layer_adjustment signal_layers
  set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
  tee -variable text -quiet [list global_route -verbose -allow_congestion -congestion_report_file $reports/$stage.congestion]
  if {![regexp {Final congestion report:\n(.*?\nTotal[^\n]*)\n} $text -> table]} {
    error "global routing gave no congestion report"
  }
  set channel [open $reports/$stage.txt a]
  puts $channel "global routing estimate\n$table"
  close $channel
  puts $table
}

proc layout_image {stage} {
  global build reports vt_flavors
  set def $build/$stage.image.def
  write_def $def
  set ::env(QT_QPA_PLATFORM) offscreen
  exec klayout -z -nc -rx -r flow/layout_image.py -rd def_file=$def -rd image=$reports/$stage.png -rd lefs=[join [kit_lefs $vt_flavors]]
  file delete $def
}
