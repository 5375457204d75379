source flow/backend.tcl

# ECO 1, the check of a splice: the router's design rules on the spliced DEF, where every net is a
# regular net again, inside the routing session's windows around the ECO's nets. Each fault that
# involves an ECO net becomes a blockage for the next routing round, slightly larger than its box.
foreach lef [kit_lefs $vt_flavors] { read_lef $lef }
read_def $build/eco1_spliced.def.tmp
set block [ord::get_db_block]

set channel [open $build/eco1_nets.tsv]
set eco {}
foreach line [split [string trim [read $channel]] "\n"] { dict set eco [lindex [split $line "\t"] 0] 1 }
close $channel

# the routing session's windows, in dbu
set channel [open $build/eco1_windows.tsv]
set windows [lmap line [split [string trim [read $channel]] "\n"] { split $line "\t" }]
close $channel
set count 0
set faults {}
foreach box $windows {
  set report $reports/eco1_check_[incr count].rpt
  drt::check_drc -output_file $report -box $box
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {- type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set nets [lmap source $sources { if {[string match net:* $source]} { string range $source 4 end } else continue }]
    set ours 0
    foreach net $nets { if {[dict exists $eco [string map {\\ {}} $net]] || [dict exists $eco $net]} { set ours 1 } }
    if {$ours} { dict set faults [list $type $layer $x0 $y0 $x1 $y1] $nets }
  }
  file delete $report
}

set grow 0.005
set channel [open $build/eco1_faults.tsv w]
dict for {fault nets} $faults {
  lassign $fault type layer x0 y0 x1 y1
  puts $channel [join [list $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}] $type [join $nets " "]] "\t"]
  puts "eco check: $type on $layer at ($x0 $y0) - ($x1 $y1) between [join $nets { and }]"
}
close $channel
puts "eco check: [dict size $faults] faults on the ECO's nets"
