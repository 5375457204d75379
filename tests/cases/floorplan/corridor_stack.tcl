# the grid stage dropped a rail stack from the M8 rail at y 150.39 to the M2 rail inside the corridor, as it
# does when the corridor is missing from its obstructions, so its V2 to V7 cuts stand on M3 to M7 there
source [file join [file dirname [info script]] placed_slice.tcl]
dict set description regions corridor supply {
  M1 {478 {VSS 51.354 178.461 108.108 178.479}}
  M2 {479 {VSS 50.554 178.461 108.108 178.479}}
  M3 {2 {VSS 93.064 150.354 93.128 150.426}}
  M4 {2 {VSS 93.064 150.354 93.128 150.426}}
  M5 {2 {VSS 93.054 150.354 93.138 150.426}}
  M6 {2 {VSS 93.054 150.354 93.138 150.426}}
  M7 {2 {VSS 93.046 150.346 93.146 150.434}}
  M8 {240 {VSS 50.554 114.65 108.108 114.85}}
  M9 {2 {VSS 93.754 0.23 95.354 178.749}}
}
