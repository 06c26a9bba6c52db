VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_light ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - decap_0 DECAPx4_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - g_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - g_1 INVx1_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
    - g_2 BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - r_0 DFFHQNx1_ASAP7_75t_L
      + PLACED ( 6000 0 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 0 5000 ) N ;
    - g_3 AND2x2_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
