# Current density check input: one VDD strap on Metal5, 1.6 um wide, drawn as two rectangles that abut at x = 60 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_straddle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
SPECIALNETS 1 ;
- VDD
  + RECT Metal5 ( 10000 19200 ) ( 60000 20800 )
  + RECT Metal5 ( 60000 19200 ) ( 110000 20800 )
  + USE POWER ;
END SPECIALNETS
END DESIGN
