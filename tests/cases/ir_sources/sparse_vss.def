# bad input for the ir source generator: VSS has one M9 strap, so a VSS bump has none under its pad
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sparse_vss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 5400 0 ) ( * 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 16200 0 ) ( * 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 27000 0 ) ( * 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 37800 0 ) ( * 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 48600 0 ) ( * 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 59400 0 ) ( * 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 70200 0 ) ( * 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 81000 0 ) ( * 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 91800 0 ) ( * 100000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 21600 0 ) ( * 100000 ) ;
END SPECIALNETS

END DESIGN
