# prints the spare islands, extrinsic fields and cell counts of DESIGN in the floorplan check's
# description format, for spare_islands.tcl
source flow/settings.tcl
source flow/view_keepout.tcl
set ::env(FLOORPLAN_ONLY_DESCRIBE) 1
source scripts/check_floorplan.tcl
set description [describe_database $::env(DESIGN)]
puts "# written by tests/cases/floorplan/dump_spares.tcl from $::env(DESIGN)"
puts "dict set description logic_cells [dict get $description logic_cells]"
puts [format "dict set description spare_area %.3f" [dict get $description spare_area]]
foreach key {spare_islands extrinsic_fields} {
  puts "dict set description $key {"
  foreach entry [lsort -dictionary -index 0 [dict get $description $key]] { puts "  [list $entry]" }
  puts "}"
}
