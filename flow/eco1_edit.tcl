source flow/backend.tcl
source flow/eco1_settings.tcl
source flow/eco1_common.tcl

# ECO 1, the netlist edit on the base's final database. Bit 0 of each 6-bit field of the lanes'
# extrinsic registers takes D0 | (D5 & !(D1 | D2 | D3 | D4)), which turns -32 (100000) into -31 (100001)
# and leaves every other value alone. The function is built from a spare NOR4 and a spare AO21 of the
# islands nearest to the field's registers. No cell is added, moved, resized or removed: only pins change
# nets. The edited netlist leaves as a DEF for the routing session, with what the DEF does not carry.
set base $::env(ECO_BASE)
read_db $base/10_final.odb
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

# registers of the lanes, found by name (synthesis appends the register's cell type)
# Scan swapped every flop to an SDFH scan flop, whose D takes the functional data while scan_en is low.
# SDFHx1 has QN only; the flop stores D, and the equivalence check proves each bit's polarity.
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^g_engine\\\[(\d+)\\\]\.u_llr_lane\.extrinsic\\\[(\d+)\\\](\$.*)?$} [$inst getName] -> engine bit]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a scan flop with a functional D"
  }
  if {[dict exists $registers $engine $bit]} { error "two registers for bit $bit of engine $engine" }
  dict set registers $engine $bit $inst
}
if {[lsort -integer [dict keys $registers]] ne {0 1 2 3}} {
  error "expected the extrinsic registers of engines 0 to 3, found [lsort -integer [dict keys $registers]]"
}
foreach engine {0 1 2 3} {
  if {[lsort -integer [dict keys [dict get $registers $engine]]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
    error "engine $engine has extrinsic bits [lsort -integer [dict keys [dict get $registers $engine]]]"
  }
}
foreach engine $eco1_lanes {
  if {$engine ni {0 1 2 3}} { error "eco1_lanes names lane $engine" }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# unused spares: every input on the island's tie net and the output open
proc unused_spare {block inst island} {
  set tie [$block findNet ${::spare_prefix}${island}_low]
  if {$tie eq "NULL"} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { return 0 }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}
set masters {}
foreach {kind name} $spare_cells { dict set masters $kind ${name}_ASAP7_75t_R }
set spares {nor4 {} ao21 {}}
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(\\d+)_(nor4|ao21)\$" [$inst getName] -> island kind]} continue
  if {[[$inst getMaster] getName] ne [dict get $masters $kind]} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a [dict get $masters $kind]"
  }
  if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
    error "[$inst getName] is not a fixed dont_touch spare"
  }
  if {[unused_spare $block $inst $island]} { dict lappend spares $kind [list $inst $island] }
}
puts "eco1: unused spares [llength [dict get $spares nor4]] NOR4, [llength [dict get $spares ao21]] AO21"

# the nearest unused spare of a kind, by the distance of its centre from a point
proc take_nearest {kind point} {
  global spares
  set best -1
  set distance 0
  set index 0
  foreach spare [dict get $spares $kind] {
    lassign [center [lindex $spare 0]] x y
    set d [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best < 0 || $d < $distance} { set best $index; set distance $d }
    incr index
  }
  if {$best < 0} { error "no unused spare $kind left" }
  set spare [lindex [dict get $spares $kind] $best]
  dict set spares $kind [lreplace [dict get $spares $kind] $best $best]
  return [list {*}$spare $distance]
}

# a dont_touch instance refuses every connection, so each spare is released for its edit alone
proc connect_spare {inst pins} {
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[[$inst getMaster] getName] has no pin $pin" }
    $iterm disconnect
    $iterm connect $net
  }
  $inst setDoNotTouch 1
}

# each field of each lane that the ECO takes
set changed {}
set used {}
set islands {}
foreach engine $eco1_lanes {
  foreach field {0 1} {
    set bits [lmap k {0 1 2 3 4 5} { dict get $registers $engine [expr {6 * $field + $k}] }]
    set data [lmap register $bits { [$register findITerm D] getNet }]
    foreach net $data register $bits {
      if {$net eq "NULL"} { error "[$register getName] has no net on D" }
      if {[$net getSigType] ne "SIGNAL"} { error "[$register getName]/D is on [$net getName], a [$net getSigType] net" }
    }
    if {[llength [lsort -unique [lmap net $data { $net getName }]]] != 6} {
      error "the D nets of lane $engine field $field are not six different nets"
    }
    lassign $data d0 d1 d2 d3 d4 d5
    set sx 0
    set sy 0
    foreach register $bits { lassign [center $register] x y; incr sx $x; incr sy $y }
    set point [list [expr {$sx / 6}] [expr {$sy / 6}]]

    lassign [take_nearest nor4 $point] nor4 nor4_island nor4_distance
    lassign [take_nearest ao21 $point] ao21 ao21_island ao21_distance
    set prefix eco1_${engine}_$field
    foreach name [list ${prefix}_nor4 ${prefix}_d0] {
      if {[$block findNet $name] ne "NULL"} { error "the net $name exists already" }
    }
    set nor_net [odb::dbNet_create $block ${prefix}_nor4]
    set bit0_net [odb::dbNet_create $block ${prefix}_d0]
    foreach net [list $d0 $d1 $d2 $d3 $d4 $d5] { dict set base_wire [$net getName] [wire_um $net] }

    connect_spare $nor4 [list A $d1 B $d2 C $d3 D $d4 Y $nor_net]
    connect_spare $ao21 [list A1 $d5 A2 $nor_net B $d0 Y $bit0_net]
    set d_pin [[lindex $bits 0] findITerm D]
    $d_pin disconnect
    $d_pin connect $bit0_net

    set field_name "lane $engine, bits [expr {6 * $field + 5}] to [expr {6 * $field}]"
    dict set changed [$nor_net getName] "new net: NOR4 of bits 1 to 4 into the AO21, $field_name"
    dict set changed [$bit0_net getName] "new net: AO21 into the D pin of bit [expr {6 * $field}], $field_name"
    dict set changed [$d0 getName] "D net of bit [expr {6 * $field}], moved from the register to the AO21's B input, $field_name"
    foreach k {1 2 3 4} net [list $d1 $d2 $d3 $d4] pin {A B C D} {
      dict set changed [$net getName] "D net of bit [expr {6 * $field + $k}], gains the NOR4's $pin input, $field_name"
    }
    dict set changed [$d5 getName] "D net of bit [expr {6 * $field + 5}], gains the AO21's A1 input, $field_name"
    dict set islands $nor4_island 1
    dict set islands $ao21_island 1
    lappend used [list [$nor4 getName] [[$nor4 getMaster] getName] $nor4_island [format %.1f [um $nor4_distance]] $engine $field [$nor_net getName]]
    lappend used [list [$ao21 getName] [[$ao21 getMaster] getName] $ao21_island [format %.1f [um $ao21_distance]] $engine $field [$bit0_net getName]]
    puts [format "eco1: %s with %s (%s, %.1f um) and %s (%s, %.1f um)" $field_name \
      [$nor4 getName] [[$nor4 getMaster] getName] [um $nor4_distance] [$ao21 getName] [[$ao21 getMaster] getName] [um $ao21_distance]]
  }
}
foreach island [lsort -integer [dict keys $islands]] {
  set tie ${spare_prefix}${island}_low
  dict set base_wire $tie [wire_um [$block findNet $tie]]
  dict set changed $tie "tie net of island $island, the inputs of its used spares taken off"
}

if {[llength [$block getInsts]] != $instances} { error "the instance count changed" }
puts "eco1: [dict size $changed] nets change, [llength $used] spares used"

# nets to route with their base wire length, and spares used
set channel [open $build/eco1_nets.tsv w]
dict for {name reason} $changed {
  puts $channel [join [list $name [expr {[dict exists $base_wire $name] ? [format %.3f [dict get $base_wire $name]] : "0.000"}] $reason] "\t"]
}
close $channel
set channel [open $build/eco1_spares.tsv w]
foreach row $used { puts $channel [join $row "\t"] }
close $channel

# What the DEF does not carry goes beside it for the final database: the dont_touch marks, the LOCKED
# placements, which the DEF gives as FIXED and reads back as FIRM, and the floorplan's block
# properties, which the floorplan check reads.
set channel [open $build/eco1_attributes.tcl w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $channel [list dont_touch_instance [$inst getName]] }
  if {[$inst getPlacementStatus] eq "LOCKED"} { puts $channel [list locked_instance [$inst getName]] }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $channel [list dont_touch_net [$net getName]] }
}
foreach property [odb::dbProperty_getProperties $block] {
  set kind [lindex {String Bool Int Double} [$property getType]]
  set value [[odb::db${kind}Property_find $block [$property getName]] getValue]
  puts $channel [list block_property $kind [$property getName] $value]
}
close $channel

write_def $build/eco1_edit.def.tmp
