VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN banned_cells ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 8 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- fill_0 FILLER_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
- u_gate ICGx2_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
- clkbuf_leaf_0 BUFx4_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
- clkbuf_root_0 INVxp33_ASAP7_75t_L + PLACED ( 1512 270 ) FS ;
- u_mix AOI222xp33_ASAP7_75t_R + PLACED ( 216 270 ) FS ;
- u_invert INVx1_ASAP7_75t_R + PLACED ( 864 270 ) FS ;
- q_reg$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 270 ) FS ;
END COMPONENTS
END DESIGN
