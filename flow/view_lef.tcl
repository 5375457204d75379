source flow/views.tcl

read_db $build/10_final.odb

# the block fills every layer up to M9 with signals or supplies, so each occupied layer is one obstruction
# and the top reaches only the pins
write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
