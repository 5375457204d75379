source flow/views.tcl
set corner $::env(CORNER)

read_corner $corner
read_db $build/10_final.odb
set parasitics [read_final_parasitics $corner]

# write_timing_model adds the clock port's driving cell to every arc and the SDC's output load to every
# load of its tables, so the model is made from a copy of the functional constraints without either.
# The derates are left out too: the chip's timing derates the model's arcs as it does any cell's.
set source [open constraints/func.sdc]
set copy [open $reports/timing_model_$corner.sdc w]
set dropped {}
foreach line [split [read $source] "\n"] {
  set command [lindex [split $line] 0]
  if {$command in {set_driving_cell set_load set_timing_derate}} {
    dict incr dropped $command
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {[dict size $dropped] != 3} { error "constraints/func.sdc lacks one of set_driving_cell, set_load and set_timing_derate" }

set ::clock_tree_built 1
read_constraints $reports/timing_model_$corner.sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib.tmp

# the parasitics' source heads the file
set model [open $views/${design}_$corner.lib.tmp]
set text [read $model]
close $model
set model [open $views/${design}_$corner.lib.tmp w]
puts -nonewline $model "/* $corner corner, parasitics $parasitics */\n$text"
close $model
puts "timing model at $corner, parasitics $parasitics"
