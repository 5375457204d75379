# the corridor's obstructions on M5 and M7 lie 1 um west of the keep-out's x center, where fixed
# numbers would leave them after the keep-out had moved
source [file join [file dirname [info script]] placed_slice.tcl]
dict set description obstructions [lreplace [dict get $description obstructions] 7 8 \
  {M5 91.11 114.424 93.11 179.04} {M7 91.11 114.424 93.11 179.04}]
