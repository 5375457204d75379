# the router laid a signal net on M7 along the corridor, between two V6 cuts from its M6 wires in it
source [file join [file dirname [info script]] placed_slice.tcl]
dict set description regions corridor wire {
  M6 {2 {_061532_ 92.64 140.184 93.128 140.216}}
  M7 {1 {_061532_ 93.096 140.184 93.128 152.616}}
}
dict set description regions corridor via {
  M6 {2 {_061532_ 93.085 140.173 93.139 140.227}}
  M7 {2 {_061532_ 93.085 140.173 93.139 140.227}}
}
