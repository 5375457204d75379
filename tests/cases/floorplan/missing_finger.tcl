# the VDD strap at x 91.054 got one finger where the settings give two, so the strap is still landed
# and only the comparison with the plan can see it
source [file join [file dirname [info script]] placed_slice.tcl]
dict set description fingers [lsearch -all -inline -not -exact [dict get $description fingers] {VDD 91.712 101.44 92.256 113.408}]
