yosys -import
source flow/settings.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set libs [kit_libs $slow_corner $synth_flavors]
set macro_libs [lmap master $macro_masters { expr {"$lib_dir/$master.lib"} }]

# kit cells and macros as black boxes
foreach lib [concat $libs $macro_libs] { read_liberty -lib $lib }

read_slang --keep-hierarchy --top $design {*}$::env(RTL)
hierarchy -check -top $design

# assertions are for simulation only
chformal -remove

# generic gates, hierarchy kept so that flops take local names
synth -top $design -run begin:check -noabc -extra-map +/choices/kogge-stone.v
opt -purge
splitnets
yosys rename -wire t:*DFF*
set seq_lib [lsearch -inline -glob $libs *_SEQ_*]
set flop_dont_use {}
foreach cell [regexp -all -inline {cell\s*\(\s*(\S+?)\s*\)} [exec zcat -f $seq_lib]] {
  if {[string match "cell*" $cell] || $cell eq $flop_cell} continue
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# one module per top-level unit
set units [split [string trim [tee -q -s result.string select -list-mod $design %M]] "\n"]
foreach unit $units { setattr -mod -set keep_hierarchy 1 $unit }
flatten
opt -purge

# gates
set abc_constraints $build/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell [lindex $port_buffer 0]"
puts $channel "set_load 3.898"
close $channel
set abc_args [list -script $abc_script -D $clock_period -constr $abc_constraints]
foreach lib $libs { lappend abc_args -liberty $lib }
foreach pattern $dont_use { lappend abc_args -dont_use $pattern }
setundef -zero
abc {*}$abc_args
opt_clean -purge

# area by unit
set stat_args {}
foreach lib [concat $libs $macro_libs] { lappend stat_args -liberty $lib }
set text [tee -q -s result.string stat {*}$stat_args]
set channel [open $reports/1_synth_units.txt w]
puts $channel [format "%-36s %8s %8s %12s" unit cells flops "area (um2)"]
foreach section [lrange [split [string map [list "\n=== " \x01] $text] \x01] 1 end] {
  if {![regexp {^(\S+) ===} $section -> module]} continue
  regexp -line {^\s*(\d+)\s+\S+\s+cells$} $section -> cells
  regexp {Chip area for module[^:]*:\s*([0-9.]+)} $section -> area
  set flops 0
  regexp -line "^\\s*(\\d+)\\s+\\S+\\s+$flop_cell\$" $section -> flops
  set unit [expr {$module eq $design ? "$design (own logic)" : [regsub {^[^$]*\$[^.]*\.} $module {}]}]
  puts $channel [format "%-36s %8d %8d %12.1f" $unit $cells $flops $area]
}
close $channel

# flat netlist
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer
tee -o $reports/1_synth_stat.txt stat {*}$stat_args -top $design
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp
