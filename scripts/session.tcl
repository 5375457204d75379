source flow/settings.tcl

# DESIGN names a database, a DEF or a Verilog netlist
proc open_design {{corner ""}} {
  global vt_flavors macro_masters lib_dir
  if {![info exists ::env(DESIGN)]} { error "set DESIGN to a database, DEF or netlist" }
  set file $::env(DESIGN)
  if {![file exists $file]} { error "$file does not exist" }
  if {$corner ne ""} {
    suppress_message STA 1212
    foreach lib [kit_libs $corner $vt_flavors] { read_liberty $lib }
    foreach master $macro_masters { read_liberty $lib_dir/$master.lib }
  }
  switch -glob $file {
    *.odb { read_db $file }
    *.def {
      read_lef [lindex [kit_lefs {}] 0]
      read_def $file
    }
    *.v {
      foreach lef [kit_lefs $vt_flavors] { read_lef $lef }
      read_verilog $file
      link_design [file rootname [file tail $file]]
    }
    default { error "$file is neither a .odb, a .def nor a .v" }
  }
  puts "design $file"
}

# propagated clocks at the corner that open_design read
proc read_clocks {} {
  global kit_dir clock_wire_layer
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "parasitics from $::env(SPEF)"
  } elseif {[string match *.odb $::env(DESIGN)]} {
    source $kit_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "parasitics estimated from the placement, clock wires as $clock_wire_layer"
  } else {
    puts "no parasitics"
  }
  set ::clock_tree_built 1
  set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
  read_sdc $sdc
  puts "constraints $sdc"

  # arrivals exist once the timer has run
  sta::worst_slack_cmd max
}

# gated, free, or what stops the trace, for the clock net of a sink
proc clock_branch {net} {
  global branch_of
  if {$net eq "NULL"} { return unconnected }
  set name [$net getName]
  if {[info exists branch_of($name)]} { return $branch_of($name) }

  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
  if {[llength $ports]} {
    set branch free
  } elseif {$driver eq ""} {
    set branch undriven
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set branch gated
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
      set branch [clock_branch [$input getNet]]
    } else {
      set branch "through $master"
    }
  }
  set branch_of($name) $branch
  return $branch
}

# clock arrival at a sink, halfway between early and late as the port budgets take it
proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { return "" }
  expr {($early + $late) / 2.0}
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc verdict {ok label figure} {
  puts [format "%s %s: %s" $label [expr {$ok ? "PASS" : "FAIL"}] $figure]
  exit [expr {$ok ? 0 : 1}]
}
