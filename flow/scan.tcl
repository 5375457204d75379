source flow/common.tcl

read_libraries
read_db $build/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# every flop becomes a scan flop with SE on scan_en
# SI is tied low in groups until the chains are stitched
set scan_master [$db findMaster $scan_cell]
set tie_master [$db findMaster [lindex $tie_low 0]]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $flop_cell} {
    lappend flops [list [odb_name $inst] $inst]
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
    error "[odb_name $inst] is a $master, which has no scan replacement"
  }
}
if {![llength $flops]} { error "no $flop_cell found" }

set count 0
foreach entry [lsort -dictionary -index 0 $flops] {
  set inst [lindex $entry 1]
  if {$count % $scan_tie_fanout == 0} {
    set tie_index [expr {$count / $scan_tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
    set tie_net [odb::dbNet_create $block scan_tie_$tie_index]
    [$tie findITerm [lindex $tie_low 1]] connect $tie_net
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr count
}
puts "replaced $count flops, [expr {$tie_index + 1}] ties"

# the new cells are not placed yet, so only their supply nets are checked
check_supplies 0

read_constraints constraints/func.sdc
check_constraints
stage_report 4_scan
save_stage 4_scan
