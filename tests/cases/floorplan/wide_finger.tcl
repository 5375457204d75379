# the westmost VDD finger is 0.64 um wide, which M7 allows as a width but which its width table does not
# hold, and the plan agrees with the drawing, so only the width rule can reject it
source [file join [file dirname [info script]] placed_slice.tcl]
foreach key {fingers monitor_fingers} {
  dict set description $key [lreplace [dict get $description $key] 0 0 {VDD 86.272 101.44 86.912 113.408}]
}
