source flow/backend.tcl

read_corner_libraries
read_db $build/10_eco.odb
read_tree_constraints

# the picture shows the cells before the fillers hide the rows
layout_image 10_final

# fill after routing, where the fillers carry only their rails
# the filler must match the implant of its neighbours, so every threshold voltage has its own
set fill_cells {}
foreach flavor $repair_flavors { lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }
filler_placement $fill_cells
check_placement -verbose
check_supplies

# the database and DEF are written before extraction, which drops the router's patches
write_db $build/10_final.odb.tmp
write_def $build/10_final.def

# the kit's extraction rules have one process corner, so one SPEF serves both timing corners
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/10_final.spef
foreach corner $corner_names { read_spef -corner $corner $build/10_final.spef }
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_report 10_final
