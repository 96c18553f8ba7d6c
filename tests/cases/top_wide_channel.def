# ============================================================================
# top_wide_channel.def : engine row with a 20.7 um channel
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ame_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 744120 372060 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 13740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 370710 N DO 13740 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- u_engine0 ame_engine + FIXED ( 5184 15120 ) N ;
- u_engine1 ame_engine + FIXED ( 170208 15120 ) N ;
- u_engine2 ame_engine + FIXED ( 345600 15120 ) N ;
- u_engine3 ame_engine + FIXED ( 510624 15120 ) N ;
END COMPONENTS

END DESIGN
