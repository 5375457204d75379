source flow/backend.tcl
source flow/eco1_common.tcl

# ECO 1, the final database: the edited DEF with the ECO's routed nets spliced in, read back with the
# marks that the DEF does not carry, then checked, written and extracted as the base's final stage does
read_corner_libraries
foreach lef [kit_lefs $vt_flavors] { read_lef $lef }
read_def $build/eco1_spliced.def
set block [ord::get_db_block]

# Extraction reads the layer resistances that the base's stages set in its technology and the kit's LEF
# lacks: the platform's for every layer, and the grid stage's for M8 and M9. Reading the DEF into the
# base's database instead keeps its masters' pin access, which points into the old block and crashes
# the router's checks.
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

proc dont_touch_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name for its dont_touch mark" }
  $inst setDoNotTouch 1
}
proc locked_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name for its LOCKED placement" }
  $inst setPlacementStatus LOCKED
}
proc dont_touch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "no net $name for its dont_touch mark" }
  $net setDoNotTouch 1
}
proc block_property {kind name value} {
  odb::db${kind}Property_create [ord::get_db_block] $name $value
}
source $build/eco1_attributes.tcl

# the supply rules of the grid stage, which the DEF does not carry either
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

read_tree_constraints
check_placement -verbose
check_supplies

# every net but the ECO's keeps the base's wire length; the ECO's get their new one
set channel [open $build/eco1_nets.tsv]
set lines [split [string trim [read $channel]] "\n"]
close $channel
set rerouted 0
set added 0.0
foreach line $lines {
  lassign [split $line "\t"] name base_um
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no ECO net $name in the spliced DEF" }
  if {[$net getWire] eq "NULL"} { error "the ECO net $name has no wire" }
  set added [expr {$added + [wire_um $net] - $base_um}]
  incr rerouted
}
set channel [open $reports/eco1_wire.txt w]
puts $channel [format "nets rerouted %d, wire added %.1f um" $rerouted $added]
close $channel

# the database and DEF are written before extraction, which drops the router's patches
write_db $build/10_final.odb.tmp
write_def $build/10_final.def

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/10_final.spef
foreach corner $corner_names { read_spef -corner $corner $build/10_final.spef }
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
stage_report 10_final
