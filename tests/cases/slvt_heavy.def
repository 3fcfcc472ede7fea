# ----------------------------------------------------------------------
# slvt_heavy.def  Placement with four SLVT cells in ten
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - u_ram fakeram_256x64 + FIXED ( 5000 5000 ) N ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - cell_1 NAND2xp5_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - cell_2 NOR2xp33_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - cell_3 BUFx2_ASAP7_75t_L + PLACED ( 2808 1080 ) N ;
    - cell_4 AND2x2_ASAP7_75t_L + PLACED ( 3024 1080 ) N ;
    - cell_5 SDFHx1_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - cell_6 INVx2_ASAP7_75t_SL + PLACED ( 2160 1350 ) FS ;
    - cell_7 NAND2x1_ASAP7_75t_SL + PLACED ( 2376 1350 ) FS ;
    - cell_8 AO21x1_ASAP7_75t_SL + PLACED ( 2592 1350 ) FS ;
    - cell_9 BUFx4_ASAP7_75t_SL + PLACED ( 2808 1350 ) FS ;
END COMPONENTS
END DESIGN
