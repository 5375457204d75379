source flow/views.tcl
set mode $::env(MODE)

read_corner $slow_corner
read_db $build/10_final.odb
puts "parasitics [read_final_parasitics $slow_corner]"

# the mode's SDC finds its mean-arrival reference registers with the sign-off tool's Tcl, and write_sdc
# names them, so the written copy reads in any SDC tool
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
write_sdc -no_timestamp $views/${design}_$mode.sdc.tmp
