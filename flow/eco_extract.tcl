source flow/backend.tcl

# extraction drops the router's patches from this session, so nothing is written back to the database
read_libraries
read_db $build/10_route.odb
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/10_route.spef.tmp
