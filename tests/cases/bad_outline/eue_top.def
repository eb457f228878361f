VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eue_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 310000 200000 ) ;
COMPONENTS 5 ;
    - u_tile0 eue_tile + FIXED ( 0 127000 ) N ;
    - u_tile1 eue_tile + FIXED ( 164740 127000 ) N ;
    - u_agg eue_agg + FIXED ( 159988 37000 ) N ;
    - u_tile2 eue_tile + FIXED ( 0 0 ) FS ;
    - u_tile3 eue_tile + FIXED ( 164740 0 ) FS ;
END COMPONENTS
END DESIGN
