# an island was placed over the monitor's keep-out, and the floorplan check must fail on it alone
source [file join [file dirname [info script]] placed_slice.tcl]
set islands [dict get $description spare_islands]
lset islands 0 1 88.0
lset islands 0 2 105.3
lset islands 0 3 91.942
lset islands 0 4 105.84
dict set description spare_islands $islands
