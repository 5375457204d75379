source scripts/session.tcl

# the worst path of each group of paths at one corner, setup at SS and hold at FF by default
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $slow_corner}]
set check [expr {$corner eq $slow_corner ? "max" : "min"}]
# the kit ships the FF SIMPLE RVT view twice with equal contents, so the older of a pair is taken, as the flow does
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $files]} { error "no $family $vt $corner library" }
    read_liberty [lindex $files 0]
  }
}
foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
open_design
read_clocks
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc registers_of {pattern {clock ""}} {
  set found [expr {$clock eq "" ? [all_registers -cells] : [all_registers -cells -clock [get_clocks $clock]]}]
  lsearch -all -inline -glob [lmap cell $found { get_full_name $cell }] $pattern
}
set flops [all_registers -cells]
set srams [get_cells -filter "ref_name =~ fakeram_*" *]
set groups [list \
  "recursion loop" [list -from [get_cells {g_engine*u_forward.metric* g_engine*u_backward.metric*}] \
                         -to [get_cells {g_engine*u_forward.metric* g_engine*u_backward.metric*}]] \
  "sram read capture" [list -from [get_cells *u_macro]] \
  "sram write data" [list -to [get_pins -of_objects $srams -filter "name =~ wd_in*"]] \
  "sram address" [list -to [get_pins -of_objects $srams -filter "name =~ addr_in*"]] \
  "boundary step" [list -to [get_cells [registers_of g_engine*boundary_best*]]] \
  "prior adders" [list -from $flops -to [get_cells [registers_of u_prior.*]]] \
  "llr adders" [list -from $flops -to [get_cells [registers_of g_engine*u_llr_lane.*]]] \
  "input ports" [list -from [lsearch -all -inline -not -regexp [get_ports -quiet *] {^(clk|clk_reg)$}]] \
  "output ports" [list -to [all_outputs]] \
  "clk_reg to clk" [list -from [get_cells [registers_of * clk_reg]] -to [get_cells [registers_of * clk]]] \
  "clk to clk_reg" [list -from [get_cells [registers_of * clk]] -to [get_cells [registers_of * clk_reg]]] \
]

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "/dev/stdout"}]
set summary {}
foreach {name arguments} $groups {
  set paths [find_timing_paths {*}$arguments -path_delay $check -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend summary [format "%-18s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  lappend summary [format "%-18s %8.1f ps  %s -> %s" $name [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set channel [open $report a]
  puts $channel "=== $name, [expr {$check eq "max" ? "setup" : "hold"}] at $corner"
  close $channel
  sta::redirect_file_append_begin $report
  report_checks {*}$arguments -path_delay $check -format full_clock -digits 1 -fields {fanout cap slew}
  sta::redirect_file_end
}
puts "worst paths, [expr {$check eq "max" ? "setup" : "hold"}] at $corner, 5% derate"
puts [join $summary "\n"]
