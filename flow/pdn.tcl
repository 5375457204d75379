source flow/common.tcl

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
