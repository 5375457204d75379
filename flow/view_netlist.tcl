source flow/views.tcl

read_db $build/10_final.odb

# taps, fill and decaps have no signal pin and stay in the GDS and DEF alone, as usual for a netlist
# that serves simulation, equivalence and timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}

set removed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} { dict incr removed $name }
}
dict for {name count} $removed { puts "left out: $count $name" }

write_verilog -remove_cells $physical $views/$design.v.tmp
