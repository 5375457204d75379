source flow/backend.tcl

# views are written side by side under make -j, so each session takes fewer threads
set_thread_count 4
set views $build/views
file mkdir $views

# one corner a session, because with several corners loaded a timing model takes the slow clock-to-output
proc read_corner {corner} {
  global macro_masters lib_dir
  foreach lib [corner_libs $corner] { read_liberty $lib }
  # the srams have a typical view only, which stands in at every corner
  foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
}

# the SPEF of the final stage, or else an estimate from the placement
proc read_final_parasitics {corner} {
  global build kit_dir clock_wire_layer
  foreach spef [list $build/10_final_$corner.spef $build/10_final.spef] {
    if {[file exists $spef]} {
      read_spef $spef
      return "read from $spef"
    }
  }
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "WARNING no SPEF of the final stage at $corner, so parasitics are estimated from the placement"
  return "estimated from the placement"
}
