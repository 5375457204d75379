# the density fill was spread over the keep-out on M6 and M7 as over the rest of the block
source [file join [file dirname [info script]] placed_slice.tcl]
dict set description regions keepout fill {
  M6 {12 {fill 86.4 100.8 87.2 101.6}}
  M7 {9 {fill 87.2 101.6 88.0 102.4}}
}
