source flow/common.tcl
source flow/view_keepout.tcl

foreach lef [kit_lefs $vt_flavors] { read_lef $lef }
read_libraries
read_verilog $build/1_synth.v
link_design $design
read_constraints constraints/func.sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# the synthesis buffers are removed, and the timing-driven placer buffers from the placement
remove_buffers

# port buffers
# every data port gets a buffer of its own that no repair may remove, as timing repair did on eight ports.
# The scan ports are left out, because the chains are stitched to them later.
proc port_buffers {ports} {
  global block port_buffer
  set found {}
  foreach name $ports {
    set pins [[[$block findBTerm $name] getNet] getITerms]
    set inst [[lindex $pins 0] getInst]
    if {[llength $pins] != 1 || [[$inst getMaster] getName] ne [lindex $port_buffer 0]} {
      error "port $name has no buffer of its own"
    }
    lappend found $inst
  }
  return $found
}
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set scan_ports {}
set data_ports {}
set unread {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![llength [[$port getNet] getITerms]]} {
    lappend unread $name
  } elseif {[string match scan_* $name]} {
    set pins [[$port getNet] getITerms]
    if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] getName] eq [lindex $port_buffer 0]} {
      lappend scan_ports $name
    }
  } elseif {$name ni $clock_ports} {
    lappend data_ports $name
  }
}
if {[llength $scan_ports]} { remove_buffers [port_buffers $scan_ports] }
foreach inst [port_buffers $data_ports] { $inst setDoNotTouch 1 }
puts "port buffers: [llength $data_ports] kept, [llength $scan_ports] taken off scan ports, [llength $unread] unread ports"
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# utilization of the frozen outline
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area [$master getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $flop_cell} { incr flops }
}
set ties [expr {($flops + $scan_tie_fanout - 1) / $scan_tie_fanout}]
set scan_growth [expr {$flops * ([master_area $scan_cell] - [master_area $flop_cell]) + $ties * [master_area [lindex $tie_low 0]]}]
set scan_area [expr {$cell_area + $scan_growth}]
set planned_area [expr {$scan_area * (1.0 + $growth_allowance)}]

foreach lib [$db getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} { set site_object $found }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]

# the outline is the slice pitch of the chip and never follows the netlist. North-row srams must
# start on a row and on an M4 track, and extrinsic bank 0 on a site, so the height is a whole
# number of row-and-track steps above an sram and the width a whole number of sites beside one
lassign $die_size width height
set m4_pitch [um [[[$db getTech] findLayer M4] getPitch]]
set common [dbu $row_height]
set other [dbu $m4_pitch]
while {$other} { lassign [list $other [expr {$common % $other}]] common other }
set step [expr {$row_height * $m4_pitch / [um $common]}]
set tall [um [[$db findMaster fakeram_256x128] getHeight]]
set sram_width [um [[$db findMaster fakeram_256x128] getWidth]]
foreach {name size grid offset} [list height $height $step $tall width $width $site_width $sram_width] {
  set steps [expr {($size - $offset) / $grid}]
  if {abs($steps - round($steps)) > 1e-6} { error "frozen die $name $size um is not $offset um plus whole steps of $grid um" }
}
set core_area [expr {($width - 2 * $site_width) * ($height - 2 * $row_height)}]

set derivation [join [list \
  [format "die %.3f x %.3f um, frozen, core %.1f um2" $width $height $core_area] \
  [format "standard cells after synthesis   %9.1f um2 (%d flops)" $cell_area $flops] \
  [format "scan flops and %4d ties         %9.1f um2" $ties $scan_growth] \
  [format "standard cells after scan        %9.1f um2" $scan_area] \
  [format "allowance for tree and repair    %9.1f um2 (%.0f%%)" [expr {$planned_area - $scan_area}] [expr {100 * $growth_allowance}]] \
  [format "macros                           %9.1f um2" $macro_area] \
  [format "utilization                      %9.1f%% after scan, %.1f%% with the allowance (planned %.0f%%)" \
    [expr {100 * ($scan_area + $macro_area) / $core_area}] [expr {100 * ($planned_area + $macro_area) / $core_area}] [expr {100 * $utilization}]] \
  ] "\n"]
puts $derivation
# the core stays a row clear of the north and south edges and a site clear of the sides, so that no
# rail, M8 rail or rail via reaches the die edge and the only supply pins are on M9
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $site_width $row_height [expr {$width - $site_width}] [expr {$height - $row_height}]] -site $site
source $kit_dir/openRoad/make_tracks.tcl
foreach {name value} [list cell_area $scan_area allowance $growth_allowance macro_area $macro_area utilization [expr {($planned_area + $macro_area) / $core_area}]] {
  odb::dbDoubleProperty_create $block floorplan_$name $value
}

# srams by master and name
set metric {}
set banks {}
set boundary {}
foreach inst [macros] {
  set name [odb_name $inst]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {^g_engine\[(\d+)\]\.u_metric_ram\.u_macro$} $name -> engine]} {
    dict set metric $engine $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {^u_extrinsic_store\.g_bank\[(\d+)\]\.u_ram\.u_macro$} $name -> bank]} {
    dict set banks $bank $inst
  } elseif {$master eq "fakeram_256x64" && $name eq "u_boundary_store.u_ram.u_macro"} {
    lappend boundary $inst
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
if {[lsort [dict keys $metric]] ne {0 1 2 3} || [lsort [dict keys $banks]] ne {0 1} || [llength $boundary] != 1} {
  error "expected metric srams 0 to 3, extrinsic banks 0 and 1 and one boundary sram, found [dict keys $metric], [dict keys $banks] and [llength $boundary]"
}

# keep-out for the thermal and process monitor
set keepout_x [expr {round(1000 * ([lindex $keepout_center 0] * $width - $keepout_size / 2)) / 1000.0}]
set keepout_y [expr {round(1000 * ([lindex $keepout_center 1] * $height - $keepout_size / 2)) / 1000.0}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
# the routing blockages of the keep-out and of the monitor's corridor, at the positions that every later
# stage and check queries from the placement blockage
proc region_um {region} { lmap value $region { um $value } }
set keepout_region [region_um [keepout_box $block]]
foreach layer $keepout_layers { create_obstruction -region $keepout_region -layer $layer }
set corridor_region [region_um [corridor_box $block]]
foreach layer $corridor_layers { create_obstruction -region $corridor_region -layer $layer }

# sram columns, from the keep-out outwards
proc down {x} { global site_width; expr {$site_width * floor($x / $site_width + 1e-9)} }
proc up {x} { global site_width; expr {$site_width * ceil($x / $site_width - 1e-9)} }
set north [expr {$height - $tall}]
set metric2_x [down [expr {[lindex $keepout 0] - $macro_clearance - $sram_width}]]
set metric0_x [down [expr {$metric2_x - $macro_clearance - $sram_width}]]
set metric1_x [up [expr {[lindex $keepout 2] + $macro_clearance}]]
set metric3_x [up [expr {$metric1_x + $sram_width + $macro_clearance}]]
set placements [list \
  [dict get $metric 0] $metric0_x $north MY \
  [dict get $metric 2] $metric2_x 0 R0 \
  $boundary [expr {$metric2_x + $sram_width}] 0 MY \
  [dict get $metric 1] $metric1_x $north MY \
  [dict get $metric 3] $metric3_x 0 R0 \
  [dict get $banks 1] [expr {$metric3_x + $sram_width}] 0 MY \
  [dict get $banks 0] [expr {$width - $sram_width}] $north R0]
if {$metric0_x < $macro_clearance} { error "metric sram 0 would sit [format %.2f $metric0_x] um from the west edge" }
if {$width - $sram_width - ($metric3_x + 2 * $sram_width) < $macro_clearance} { error "extrinsic banks closer than $macro_clearance um" }
set channel [open $reports/2_floorplan_size.txt w]
puts $channel $derivation
puts $channel [format "keep-out %.3f %.3f to %.3f %.3f" {*}$keepout]
puts $channel [format "corridor %.3f %.3f to %.3f %.3f on %s" {*}$corridor_region [join $corridor_layers " "]]
foreach {inst x y orientation} $placements {
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts $channel [format "%-44s %s x %8.3f to %8.3f  y %7.3f to %7.3f" [odb_name $inst] $orientation \
    [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]]]
}

# rows and taps
# cut_rows leaves the keep-out alone, so its rows are split here, each part ending on a site
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
lassign [lmap value $keepout { dbu $value }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box yMin] >= $keepout_y1 || [$box xMax] <= $keepout_x0 || [$box xMin] >= $keepout_x1} continue
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  set left [expr {($keepout_x0 - [$box xMin]) / $pitch}]
  set right_x [expr {[$box xMin] + $pitch * (($keepout_x1 - [$box xMin] + $pitch - 1) / $pitch)}]
  set right [expr {([$box xMax] - $right_x) / $pitch}]
  odb::dbRow_destroy $row
  if {$left > 0} { odb::dbRow_create $block ${name}_west $row_site [$box xMin] [$box yMin] $orientation HORIZONTAL $left $pitch }
  if {$right > 0} { odb::dbRow_create $block ${name}_east $row_site $right_x [$box yMin] $orientation HORIZONTAL $right $pitch }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# pins
proc port_bits {patterns} {
  set found {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [odb_name $bterm]
      if {[string match $pattern $name]} { lappend names $name }
    }
    if {![llength $names]} { error "no port matches $pattern" }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}

proc spread_pins {names edge from to layer} {
  global width height
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2}]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set size {0.192 0.024} }
      east { set location [list $width $position]; set size {0.192 0.024} }
      north { set location [list $position $height]; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set metric_pins [port_bits {met_valid met_ready met_data*}]
set half [expr {0.25 * $height}]
spread_pins $metric_pins west [expr {$height / 2 - $half}] [expr {$height / 2 + $half}] $pin_layer_east_west

set link_pins [port_bits {post_valid post_ready post_llr* ext_valid ext_ready ext_llr* ext_slot* ext_pos* ext_pass*}]
spread_pins $link_pins east 5.0 [expr {$north - 5.0}] $pin_layer_east_west

set clock_x [expr {$clock_pin_fraction * $width}]
if {$clock_x < $metric1_x + $sram_width + 1.0} { error "the clock pin at [format %.2f $clock_x] um would face metric sram 1" }
spread_pins clk north [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}] $pin_layer_north
set north_pins [port_bits {rst_n scan_en scan_in* scan_out* clk_reg rst_reg_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
spread_pins $north_pins north [expr {$clock_x + 1.5}] [expr {$width - $sram_width - 3.0}] $pin_layer_north
puts $channel [format "pins: %d west, %d east, %d north, clk at x %.3f" [llength $metric_pins] [llength $link_pins] [expr {[llength $north_pins] + 1}] $clock_x]
close $channel

stage_report 2_floorplan
save_stage 2_floorplan
