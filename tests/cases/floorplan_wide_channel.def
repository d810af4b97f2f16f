# Floorplan check bad input: partitions of 1,771.2 x 1,186.92 um set 60 um apart, one top buffer outside the cross
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN inishmore_ra ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3682400 2445800 ) ;
ROW ROW_0 CoreSite 40000 40000 N DO 7505 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 40000 2402020 FS DO 7505 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
- u_site0 ra_site + FIXED ( 40000 40000 ) N ;
- u_site1 ra_site + FIXED ( 40000 1252900 ) FS ;
- u_site2 ra_site + FIXED ( 1871200 40000 ) FN ;
- u_site3 ra_site + FIXED ( 1871200 1252900 ) S ;
- cross_buffer sg13g2_buf_1 + PLACED ( 1840320 1232000 ) N ;
- margin_buffer sg13g2_buf_1 + PLACED ( 10080 10080 ) N ;
END COMPONENTS
END DESIGN
