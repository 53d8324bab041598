# ============================================================================
# celllist_inside.def  DEF case using only allowed cells
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2s_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;
    - _10_ AO22x1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_hash.x\[3\] AO21x1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 6000 1080 ) N ;
    - u_tag_ram_w0/u_macro fakeram7_256x34 + FIXED ( 8000 2000 ) N ;
END COMPONENTS
END DESIGN
