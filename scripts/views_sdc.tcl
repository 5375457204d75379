source flow/settings.tcl

# the netlist view with the SPEF view and one mode's written SDC, as the chip's timing reads them
set views $::env(VIEWS)
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $slow_corner}]

foreach lib [kit_libs $corner $vt_flavors] { read_liberty $lib }
foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
read_verilog $views/$design.v
link_design $design

# read_sdc stays outside with_output_to_variable, which in this OpenSTA drops the constraints it reads.
# A name that matches nothing shows below as a missing clock or port delay.
read_sdc $views/${design}_$mode.sdc
read_spef $views/$design.spef

# every loaded net annotated: the tree's dummy loads and unused SRAM outputs drive nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects [get_pins $name]] : [get_nets -quiet $name]}]
  if {$net eq "" || $net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports]} { lappend loaded $name }
}
puts "[lindex [split $annotation "\n"] 0] [llength $loaded] of them with loads"
if {[llength $loaded]} { error "the SPEF leaves loaded nets unannotated, for example [lrange $loaded 0 4]" }

# The spare flops' clock pins are tied low, so they are the only unclocked registers allowed.
with_output_to_variable setup { check_setup -verbose }
set spares 0
set kept {}
set in_unclocked 0
foreach line [split $setup "\n"] {
  if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} { set in_unclocked 1; set pins {}; continue }
  if {$in_unclocked && [regexp {^\s+(\S+)$} $line -> pin]} {
    if {[string match "${spare_prefix}*_dff/CLK" $pin]} { incr spares } else { lappend kept "  $pin" }
    continue
  }
  set in_unclocked 0
  lappend kept $line
}
if {$spares} { puts "$spares unclocked spare flops, their clocks tied low" }
set setup [join $kept "\n"]
if {[string trim $setup] ne ""} {
  puts $setup
  error "check_setup finds faults with ${design}_$mode.sdc"
}

puts [format "SDC %s on the netlist at %s: setup %.1f ps, hold %.1f ps, %d cells" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength [get_cells *]]]
