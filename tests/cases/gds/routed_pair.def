# a buffer drives an LVT inverter over one net that climbs to M7 and back, with one via of each signal
# via layer V1 to V6, beside an SRAM that has no layout in the kit
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN routed_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - load INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - memory fakeram_256x64 + FIXED ( 20000 4000 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M1 ( 1323 1215 ) VIA12
      NEW M2 ( 1323 1215 ) VIA23
      NEW M3 ( 1323 1215 ) VIA34
      NEW M4 ( 1323 1215 ) VIA45
      NEW M5 ( 1323 1215 ) VIA56
      NEW M6 ( 1323 1215 ) VIA67
      NEW M7 ( 1323 1215 ) ( * 1600 ) VIA67
      NEW M6 ( 1323 1600 ) ( 2187 * ) VIA56
      NEW M5 ( 2187 1600 ) ( * 1215 ) VIA45
      NEW M4 ( 2187 1215 ) VIA34
      NEW M3 ( 2187 1215 ) VIA23
      NEW M2 ( 2187 1215 ) VIA12 ;
END NETS
END DESIGN
