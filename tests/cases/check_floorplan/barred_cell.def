# ------------------------------------------------------------------------------
# barred_cell.def    Frozen outline with one barred cell
# ------------------------------------------------------------------------------
# INVxp33 is barred. The hold and fill cells beside it are kept on purpose.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tours_ipb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 219510 146340 ) ;
ROW ROW_0 asap7sc7p5t 3240 2160 N DO 3945 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 3240 2430 FS DO 3945 BY 1 STEP 54 0 ;
ROW ROW_525 asap7sc7p5t 3240 143910 FS DO 3945 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - hold HB1xp67_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - filler FILLERxp5_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - barred INVxp33_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
