# ============================================================================
# engine_block.lef : engine outline without pins, for the row check
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ame_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 154.656 BY 319.68 ;
END ame_engine

END LIBRARY
