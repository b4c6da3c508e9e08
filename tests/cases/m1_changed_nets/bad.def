VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCES MICRONS 4000 ;
VIAS 1 ;
- VIA12_gen + VIARULE Via12Rule + CUTSIZE 72 72 + LAYERS M1 V1 M2 + CUTSPACING 72 72 + ENCLOSURE 0 0 0 0 ;
END VIAS
NETS 3 ;
- a ( u1 Y ) ( u2 A ) + USE SIGNAL
  + ROUTED M2 ( 100 200 ) ( 500 * ) VIA12
    NEW M2 ( 500 200 ) ( * 800 ) VIAXX ;
- b ( u3 Y ) ( u4 A ) + USE SIGNAL
  + ROUTED M1 ( 100 100 ) ( 300 * )
    NEW M2 ( 300 100 ) VIA12_gen ;
- c ( u5 Y ) + USE SIGNAL ;
END NETS
END DESIGN
