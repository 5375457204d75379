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
  set_input_delay {*}[at_mean_arrival clk] -min [expr {-$scan_in_hold_margin}] [get_ports {scan_in[*]}]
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
