source flow/common.tcl
source flow/view_keepout.tcl

read_libraries
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
read_constraints constraints/func.sdc

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# global_connect passes over dont_touch cells, which the port buffers are
set kept [lmap inst [$block getInsts] { if {[$inst isDoNotTouch]} { set inst } else continue }]
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
set_voltage_domain -name Core -power VDD -ground VSS

# rails and M9 straps
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
# two cuts a stack keep M3 to M7 open around the strap, and the cut pitch keeps V6 and V8 apart as the deck wants
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# sram supply pins on M4
# the stacks stand in the same two columns of each strap as those of the rails, because the drop analysis
# joined a strap's columns only at its ends, which left the srams 24% down (run r09)
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains Core -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
pdngen -failed_via_report $reports/3_pdn_vias.txt

# M8 rails over the M2 rails
# wide M8 straps would cover rails of the other net and cut them off from M9, and pdngen joins followpin
# layers only by direct connects, which would put M2-M8 vias all along every rail.
# The M8 rails are drawn here instead, where the M9 stacks already land on them.
set m2 [[ord::get_db_tech] findLayer M2]
set m8 [[ord::get_db_tech] findLayer M8]
set half [expr {[dbu $m8_rail_width] / 2}]
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m2} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbSBox_create $swire $m8 [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}] FOLLOWPIN
  }
}

# supply for the thermal and process monitor
# The grid above was built with the keep-out's M1 to M7 and the corridor's M5 and M7 as obstructions, so
# pdngen built no rail stack through them; the rows under the corridor are fed along their M2 rails from
# the stacks beside it. Each M9 strap that crosses the keep-out now gets M7 fingers inside it, joined to
# the strap by M8 bars with the rails' width, V8 cuts to the strap and V7 cuts to the fingers, spaced as
# the deck wants. An M8 rail that reaches the bars' span over the keep-out is cut back to its edges.
set tech [ord::get_db_tech]
set m7 [$tech findLayer $finger_layer]
set via78 [$tech findVia VIA78]
set via89 [$tech findVia VIA89]
lassign [keepout_box $block] kx0 ky0 kx1 ky1
set fingers [monitor_fingers $block]
set span_y0 [expr {[lindex $fingers 0 2] - [dbu 0.5]}]
set span_y1 [expr {[lindex $fingers 0 4] + [dbu 0.5]}]
set cut_back 0
foreach net {VDD VSS} {
  set swire [lindex [[$block findNet $net] getSWires] 0]
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m8} continue
    if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1 || [$box yMax] <= $span_y0 || [$box yMin] >= $span_y1} continue
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $box
    if {$x0 < $kx0} { odb::dbSBox_create $swire $m8 $x0 $y0 $kx0 $y1 FOLLOWPIN }
    if {$x1 > $kx1} { odb::dbSBox_create $swire $m8 $kx1 $y0 $x1 $y1 FOLLOWPIN }
    incr cut_back
  }
}
set bar_half [expr {[dbu $m8_rail_width] / 2}]
set bar_pitch [dbu $finger_bar_pitch]
set v8_pitch [dbu 0.1]
set v7_pitch [dbu 0.08]
set bars 0
set cuts 0
foreach strap [lsort -unique [lmap finger $fingers { lrange $finger 5 6 }]] {
  set under [lmap finger $fingers { expr {[lrange $finger 5 6] eq $strap ? $finger : [continue]} }]
  set net [lindex $under 0 0]
  set swire [lindex [[$block findNet $net] getSWires] 0]
  set bx0 [tcl::mathfunc::min {*}[lmap finger $under { lindex $finger 1 }]]
  set bx1 [tcl::mathfunc::max {*}[lmap finger $under { lindex $finger 3 }]]
  foreach finger $under {
    lassign $finger - fx0 fy0 fx1 fy1
    odb::dbSBox_create $swire $m7 $fx0 $fy0 $fx1 $fy1 STRIPE
  }
  lassign [lindex $under 0] - - fy0 - fy1
  for {set y [expr {$fy0 + [dbu 0.2]}]} {$y + $bar_half <= $fy1 - [dbu 0.1]} {incr y $bar_pitch} {
    odb::dbSBox_create $swire $m8 $bx0 [expr {$y - $bar_half}] $bx1 [expr {$y + $bar_half}] STRIPE
    incr bars
    foreach row {-50 50} {
      for {set x [expr {$bx0 + [dbu 0.06]}]} {$x + [dbu 0.06] <= $bx1} {incr x $v8_pitch} {
        odb::dbSBox_create $swire $via89 $x [expr {$y + $row}] STRIPE
        incr cuts
      }
    }
    foreach finger $under {
      lassign $finger - fx0 - fx1
      foreach row {-45 45} {
        for {set x [expr {$fx0 + [dbu 0.048]}]} {$x + [dbu 0.048] <= $fx1} {incr x $v7_pitch} {
          odb::dbSBox_create $swire $via78 $x [expr {$y + $row}] STRIPE
          incr cuts
        }
      }
    }
  }
}
puts "monitor supply: [llength $fingers] M7 fingers under [llength [lsort -unique [lmap finger $fingers { lindex $finger 5 }]]] straps, $bars M8 bars, $cuts cuts, $cut_back M8 rails cut back"

# in the corridor the slice keeps only its rails on M1 and M2 and its M8 and M9 supply, and in the keep-out
# nothing below M8 but the fingers and their cuts
proc supply_layers_of {box} {
  if {![$box isVia]} { return [list [[$box getTechLayer] getName]] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set corridor [corridor_box $block]
set finger_boxes [lmap finger $fingers { lrange $finger 1 4 }]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layers [supply_layers_of $box]
      if {[overlaps $box $corridor] && $layers ni {M1 M2 M8 M9 {M1 M2} {M8 M9}}} {
        error "supply shape of $net on [join $layers -] at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies in the corridor"
      }
      if {[overlaps $box [list $kx0 $ky0 $kx1 $ky1]] && [lsearch -regexp $layers {^M[1-7]$}] >= 0} {
        set inside 0
        foreach finger $finger_boxes {
          lassign $finger fx0 fy0 fx1 fy1
          if {[$box xMin] >= $fx0 && [$box xMax] <= $fx1 && [$box yMin] >= $fy0 && [$box yMax] <= $fy1} { set inside 1 }
        }
        if {!$inside} { error "supply shape of $net on [join $layers -] at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies in the keep-out outside the fingers" }
      }
    }
  }
}

# no supply shape may reach past the die, where it would meet the neighbour's
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "supply shape of $net at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) lies outside the die"
      }
    }
  }
}

# the platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_supplies

stage_report 3_pdn
save_stage 3_pdn
