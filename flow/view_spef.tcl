source flow/views.tcl

read_db $build/10_final.odb

# without routing the SPEF would hold pin loads only
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr routed }
}
if {!$routed} { error "$build/10_final.odb has no routed signal net" }
puts "$routed routed signal nets"

# the kit's rules hold one process corner, so one SPEF serves every timing corner.
# The database is never written in this session, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $views/$design.spef.tmp
