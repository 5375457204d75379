source flow/backend.tcl

# ECO 1's endpoints, bit 0 of each field of the four lanes' extrinsic registers: setup slack at SS and
# hold slack at FF on the database DB with its SPEF, at the period PERIOD in ps, into OUT as a table.
# The base's and the ECO's final databases each get a session a grade.
set ::clk_period $::env(PERIOD)
read_corner_libraries
read_db $::env(DB)
foreach corner $corner_names { read_spef -corner $corner $::env(SPEF) }
read_tree_constraints

set channel [open $::env(OUT) w]
puts $channel "# endpoint\tsetup SS (ps)\thold FF (ps)"
foreach engine {0 1 2 3} {
  foreach bit {0 6} {
    set pin [get_pins "g_engine?$engine?.u_llr_lane.extrinsic?$bit?*/D"]
    if {[llength $pin] != 1} { error "expected one D pin for bit $bit of lane $engine, found [llength $pin]" }
    set name "lane $engine bit $bit"
    set setup [get_property [find_timing_paths -to $pin -path_delay max -corner slow] slack]
    set hold [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
    puts $channel [format "%s\t%.1f\t%.1f" $name $setup $hold]
  }
}
puts $channel [format "worst\t%.1f\t%.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
puts [exec cat $::env(OUT)]
