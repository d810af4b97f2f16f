# Current density check input: one VDD strap on Metal5, 1.6 um wide and 100 um long
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
SPECIALNETS 1 ;
- VDD
  + ROUTED Metal5 1600 + SHAPE STRIPE ( 10000 20000 ) ( 110000 20000 )
  + USE POWER ;
END SPECIALNETS
END DESIGN
