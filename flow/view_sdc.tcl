source flow/views.tcl
set mode $::env(MODE)

read_corner $slow_corner
read_db $build/10_final.odb
puts "parasitics [read_final_parasitics $slow_corner]"

# scan_en held at 1 on the scan flops alone
# The kit's ICG has a falling clock arc conditioned on (ENA) + (!ENA * SE) beside its unconditioned
# arc. Once case analysis makes that condition true, OpenSTA drops the unconditioned arc, so the gate
# passes no rising edge and every gated register is left unclocked, and the mean arrival is taken over
# the free registers alone. The copy of the mode's SDC therefore holds the scan flops' SE pins at 1 and
# times the clock gates' test enables against the core clock, as the flow does.
set scan_enables {}
foreach pin [get_pins */SE] {
  if {[string match SDF* [get_property [$pin instance] ref_name]]} { lappend scan_enables $pin }
}
set held "set_case_analysis 1 \[get_ports $scan_enable_port\]"
set source [open constraints/$mode.sdc]
set lines [split [read $source] "\n"]
close $source
set found [lsearch -exact $lines $held]
set sdc constraints/$mode.sdc
if {$found >= 0} {
  if {![llength $scan_enables]} { error "no scan flop to hold at shift" }
  set lines [lreplace $lines $found $found "set_case_analysis 1 \$::scan_enables"]
  lappend lines "set_input_delay {*}\[at_mean_arrival clk\] 0 \[get_ports $scan_enable_port\]"
  set sdc $reports/view_$mode.sdc
  set copy [open $sdc w]
  puts $copy [join $lines "\n"]
  close $copy
  puts "$scan_enable_port held at 1 on [llength $scan_enables] scan flops"
}

# the mode's SDC finds its mean-arrival reference registers with the sign-off tool's Tcl, and write_sdc
# names them, so the written copy reads in any SDC tool
set ::clock_tree_built 1
read_constraints $sdc
write_sdc -no_timestamp $views/${design}_$mode.sdc.tmp
