VERSION 5.8 ;
MACRO eue_tile
  CLASS BLOCK ;
  SIZE 145.26 BY 73 ;
END eue_tile
MACRO eue_agg
  CLASS BLOCK ;
  SIZE 150.012 BY 88 ;
END eue_agg
END LIBRARY
