source flow/common.tcl

# clock tree and repair
set corner_names {slow fast}
set corner_codes {SS FF}
set repair_flavors {R L SL}
# low-Vt clock buffers took about 100 ps off the insertion delay of the regular-Vt tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set setup_margin 15
set hold_margin 20
set max_buffer_percent 30

# the kit ships the SIMPLE RVT FF library twice under two dates, with equal contents, so the older is taken
proc corner_libs {code} {
  global lib_dir repair_flavors
  set found {}
  foreach flavor $repair_flavors {
    set vt [dict get {R RVT L LVT SL SLVT} $flavor]
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${code}_nldm_*.lib*]]
      if {![llength $files]} { error "no $family $vt $code library" }
      lappend found [lindex $files 0]
    }
  }
  return $found
}

# setup binds at the slow corner and hold at the fast one, with every threshold voltage available
proc read_corner_libraries {} {
  global corner_names corner_codes macro_masters lib_dir
  define_corners {*}$corner_names
  foreach corner $corner_names code $corner_codes {
    foreach lib [corner_libs $code] { read_liberty -corner $corner $lib }
    foreach master $macro_masters { read_liberty -corner $corner $lib_dir/$master.lib }
  }
}

# The port budgets follow the clock tree once it is built.
# The flow repairs hold on the scan inputs against a budget 30 ps tighter than the modes give. A chain's
# first flop can sit on any branch of the tree, and the register that the budgets take as the mean
# arrival moves from one stage to the next: in run r12 the path from scan_in[6] had at least 17 ps of
# hold slack after the global-route repair, got no hold buffer, and sign-off read -4.4 ps at SS.
set scan_in_hold_margin 30
proc read_tree_constraints {} {
  global scan_in_hold_margin
  set ::clock_tree_built 1
  read_flow_constraints
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$scan_in_hold_margin}] \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set_input_delay {*}[at_mean_arrival clk_reg] -min [expr {-$scan_in_hold_margin}] [get_ports {scan_in[7]}]
}

# The flow repairs hold on the SRAMs' inputs against a margin sram_hold_margin larger than the other
# endpoints'. In run r13 the hold repair at global route left every endpoint at 17.4 ps or more with
# estimated wires at both corners, and the routed wires took the write data of engine 0's metric SRAM
# to -0.36 ps at FF, a loss of 17.8 ps after the repair; the write data of engine 2's metric SRAM ended
# between +0.7 and +5 ps. 20 ps covers that loss with 2 ps to spare. The margin stands as a hold
# uncertainty on the SRAMs' clock pins, which the timer applies to every check that the macro's clock
# captures: write data, address and enables. A clock pin's uncertainty takes the place of the clock's,
# so the clock's own hold uncertainty from the mode's SDC is added to it, and the pins get the clock's
# back after the repair, so that the ECO and the stage reports judge the modes' budgets.
set sram_hold_margin 20
proc repair_hold {} {
  global sram_hold_margin hold_margin max_buffer_percent
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram_*" *] -filter "name == clk"]
  if {[llength $pins] != 7} { error "expected the clock pins of seven SRAMs, found [llength $pins]" }
  set_clock_uncertainty -hold [expr {[sdc_uncertainty hold] + $sram_hold_margin}] $pins
  with_port_buffers_free { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_buffer_percent }
  unset_clock_uncertainty -hold $pins
}

proc backend_parasitics {} {
  global kit_dir clock_wire_layer signal_layers
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# routing
set clock_layers {M4 M7}
set route_end_iteration 64
