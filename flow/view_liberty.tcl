source flow/views.tcl
set corner $::env(CORNER)

read_corner $corner
read_db $build/10_final.odb
set parasitics [read_final_parasitics $corner]

# write_timing_model adds the clock port's driving cell to every arc, so the model is made from a copy
# of the functional constraints without set_driving_cell
set source [open constraints/func.sdc]
set copy [open $reports/timing_model_$corner.sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $source
close $copy
if {!$dropped} { error "constraints/func.sdc has no set_driving_cell line to leave out" }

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
