# ----------------------------------------------------------------------
# bad_floorplan.def  Floorplan breaking macro, pin and scan targets
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN amo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 239652 150660 ) ;
COMPONENTS 27 ;
    - g_word\[0\].u_data_way0.u_ram fakeram_256x64 + FIXED ( 1080 88560 ) FN ;
    - g_word\[0\].u_data_way1.u_ram fakeram_256x64 + FIXED ( 1080 12960 ) FN ;
    - g_word\[1\].u_data_way0.u_ram fakeram_256x64 + FIXED ( 31840 88560 ) N ;
    - g_word\[1\].u_data_way1.u_ram fakeram_256x64 + FIXED ( 31840 12960 ) N ;
    - g_word\[2\].u_data_way0.u_ram fakeram_256x64 + FIXED ( 48560 88560 ) FN ;
    - g_word\[2\].u_data_way1.u_ram fakeram_256x64 + FIXED ( 79320 12960 ) N ;
    - g_word\[3\].u_data_way0.u_ram fakeram_256x64 + FIXED ( 79320 88560 ) N ;
    - g_word\[3\].u_data_way1.u_ram fakeram_256x64 + FIXED ( 48560 12960 ) FN ;
    - g_word\[4\].u_data_way0.u_ram fakeram_256x64 + FIXED ( 143520 88560 ) FN ;
    - g_word\[4\].u_data_way1.u_ram fakeram_256x64 + FIXED ( 143520 12960 ) FN ;
    - g_word\[5\].u_data_way0.u_ram fakeram_256x64 + FIXED ( 174280 88560 ) N ;
    - g_word\[5\].u_data_way1.u_ram fakeram_256x64 + FIXED ( 174280 12960 ) N ;
    - g_word\[6\].u_data_way0.u_ram fakeram_256x64 + FIXED ( 191000 88560 ) FN ;
    - g_word\[6\].u_data_way1.u_ram fakeram_256x64 + FIXED ( 191000 12960 ) FN ;
    - g_word\[7\].u_data_way0.u_ram fakeram_256x64 + FIXED ( 221760 88560 ) N ;
    - g_word\[7\].u_data_way1.u_ram fakeram_256x64 + FIXED ( 221760 12960 ) N ;
    - u_check_way0.u_ram fakeram_256x64 + FIXED ( 96040 88560 ) N ;
    - u_check_way1.u_ram fakeram_256x64 + FIXED ( 96040 12960 ) FN ;
    - u_tag_way0.u_ram fakeram_256x64 + FIXED ( 126800 88560 ) FN ;
    - u_tag_way1.u_ram fakeram_256x64 + FIXED ( 126800 12960 ) N ;
    - u_intake.entry_q\[0\].valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 118000 6000 ) N ;
    - u_race.slot_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 118000 70000 ) N ;
    - u_apb.ready_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 230000 70000 ) N ;
    - u_apb.u_acknowledge_sync.first_stage$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 229000 72000 ) N ;
    - u_apb.u_acknowledge_sync.second_stage$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 228000 74000 ) N ;
    - g_word\[0\].u_column.word_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 18000 50000 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_R + PLACED ( 200000 70000 ) N ;
END COMPONENTS
PINS 9 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 119580 42 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 239610 70000 ) N ;
    - south_rsp_line[0] + NET south_rsp_line[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1260 150618 ) N ;
    - north_home_line[0] + NET north_home_line[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1260 150618 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 239610 71000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 239617 145232 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 239610 140000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 239617 76000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 239610 75000 ) N ;
END PINS
NETS 11 ;
    - core_clk ( PIN core_clk ) ( u_intake.entry_q\[0\].valid$_DFF_P_ CLK ) ( u_race.slot_q\[0\]$_DFF_P_ CLK ) ( g_word\[0\].u_column.word_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - apb_pclk ( PIN apb_pclk ) ( u_apb.ready_q$_DFF_P_ CLK ) ( u_apb.u_acknowledge_sync.first_stage$_DFF_P_ CLK ) ( u_apb.u_acknowledge_sync.second_stage$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_intake.entry_q\[0\].valid$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_1 ( u_intake.entry_q\[0\].valid$_DFF_P_ QN ) ( scan_buffer A ) + USE SIGNAL ;
    - chain_0_2 ( scan_buffer Y ) ( u_race.slot_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_3 ( u_race.slot_q\[0\]$_DFF_P_ QN ) ( u_apb.ready_q$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_4 ( u_apb.ready_q$_DFF_P_ QN ) ( g_word\[0\].u_column.word_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( g_word\[0\].u_column.word_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_apb.u_acknowledge_sync.second_stage$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_8_1 ( u_apb.u_acknowledge_sync.second_stage$_DFF_P_ QN ) ( u_apb.u_acknowledge_sync.first_stage$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_apb.u_acknowledge_sync.first_stage$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
