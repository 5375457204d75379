# kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set design dsd_slice
set thread_count 8

# libraries
# placement adds RVT cells only, the recursion loops aside, and LVT and SLVT wait for timing repair after the tree
set vt_flavors {R L SL}
set liberty_flavors {R L SL}
set slow_corner SS
set macro_masters {fakeram_256x128 fakeram_256x64}

proc kit_libs {corner flavors} {
  global lib_dir
  set found {}
  foreach flavor $flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      # the kit ships the SIMPLE RVT FF library twice under two dates with equal contents; the older is
      # taken, as in corner_libs of the flow
      set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
      if {![llength $files]} { error "no $family $vt $corner library" }
      if {[llength $files] > 2 || ([llength $files] == 2 && "$family $vt $corner" ne "SIMPLE RVT FF")} {
        error "expected one $family $vt $corner library, found [llength $files]"
      }
      lappend found [lindex $files 0]
    }
  }
  return $found
}

proc kit_lefs {flavors} {
  global kit_dir macro_masters
  set found [list $kit_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $flavors { lappend found $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }
  foreach master $macro_masters { lappend found $kit_dir/lef/$master.lef }
  return $found
}

# synthesis
set synth_flavors {R}
set clock_period 1111
set flop_cell DFFHQNx1_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set port_buffer {BUFx2_ASAP7_75t_R A Y}

# floorplan
# the outline frozen with the RTL, derived in the specification from the first scan netlist at 54%
set die_size {232.774 179.040}
set utilization 0.54
set aspect 1.3
set growth_allowance 0.12
set site asap7sc7p5t
set macro_clearance 10.0
set keepout_size 14.0
set keepout_center {0.40 0.60}
# the slice leaves the keep-out free on M1 to M7 but for its supply fingers, and the corridor free on
# the vertical layers M5 and M7 from the keep-out's north side to the die's north edge
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set corridor_width 2.0
set corridor_layers {M5 M7}
set clock_pin_fraction [expr {116.0 / 197.0}]
set pin_layer_east_west M4
set pin_layer_north M5
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 2.0

# scan
# placement repair may not resize a flop, so that every one stays an SDFHx1
set scan_cell SDFHx1_ASAP7_75t_R
set kept_sequential {DFF* DHL* DLL* SDFHx2* SDFHx3* SDFHx4* SDFL*}
set scan_enable_port scan_en
set scan_tie_fanout 8

# grid
set rail_width 0.018
set m8_rail_width 0.2
set strap_width 1.6
# an sram's current runs along the M9 straps over it to the rows, so they stand twice as dense as the bumps need
set strap_pitch 5.4
set strap_offset 2.7
# supply fingers for the monitor under each M9 strap that crosses the keep-out: M7 takes no shape wider
# than 0.64 um and only the widths of its width table, of which 0.544 um is the widest; two of them with
# the table's 0.072 um spacing fit under a 1.6 um strap
set finger_layer M7
set finger_width 0.544
set finger_count 2
set finger_space 0.072
set finger_edge 0.1
set finger_margin 1.0
# M8 bars that join a strap to its fingers, with the rails' width
set finger_bar_pitch 1.0

# placement
# The recursion loops cannot be split, so their registers take the strongest scan flop on LVT and the
# cells of every loop path under loop_margin at placement step down to LVT, then SLVT. Every other cell
# starts on RVT.
set loop_registers {g_engine*.u_forward.* g_engine*.u_backward.*}
set loop_register_cell SDFHx4_ASAP7_75t_L
set loop_margin 30
set loop_rounds 8
set path_groups {
  recursion {g_engine*.u_forward.* g_engine*.u_backward.*} {g_engine*.u_forward.* g_engine*.u_backward.*}
  boundary {g_engine*.u_engine.boundary_metric* g_engine*.u_engine.boundary_branch*} {g_engine*.u_engine.boundary_best*}
  llr_lane {g_engine*.u_llr_lane.*} {g_engine*.u_llr_lane.*}
}
set signal_layers {M2 M7}
set clock_wire_layer M5
set placement_density 0.62
set layer_adjustment 0.25

# spares
# An island holds one of each cell, enough for any two-level function of four inputs, a buffer and a
# register; every input sits on the island's own tie cell. Islands stand on a grid and beside the units
# where a functional fix is likeliest, two for each LLR lane's extrinsic register (one per field).
set spare_prefix spare_
set spare_cells {
  inv1 INVx1 inv2 INVx2 buf2 BUFx2 buf4 BUFx4 nand2 NAND2x1 nand3 NAND3x1 nor2 NOR2x1 nor3 NOR3x1
  nor4 NOR4xp75 and2 AND2x2 or2 OR2x2 ao21 AO21x1 oa21 OA21x2 aoi22 AOI22x1 xor2 XOR2x1 dff DFFHQNx1 tie TIELOx1
}
set spare_pitch 25.0
set spare_grid_reach 5.0
set spare_target_reach 10.0
# the port buffers stand in this band along the core's edges once detailed placement has moved them
set spare_edge_band 3.0
set spare_clearance 1.0
set spare_units {u_output u_prior u_sequencer u_regs}
# The extrinsic registers are the endpoints of ECO 1, whose gates add about 45 ps at SS, so every repair
# holds them to extrinsic_margin of setup slack (the specification asks 70 ps at SS on bit 0 of each
# field; all six bits are held, since the patch reads them all).
set extrinsic_registers {g_engine*.u_llr_lane.extrinsic*}
set extrinsic_margin 80
