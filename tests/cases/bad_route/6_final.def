VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eue_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 145260 73000 ) ;
COMPONENTS 2 ;
    - u_fetch.g_list\[0\].u_list.u_ram fakeram7_256x32 + FIXED ( 10000 30000 ) FN ;
    - u_fetch.g_list\[1\].u_list.u_ram fakeram7_256x32 + FIXED ( 24360 30000 ) N ;
END COMPONENTS
END DESIGN
