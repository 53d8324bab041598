VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2s ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 318000 212000 ) ;
COMPONENTS 11 ;
    - g_channel\[0\].g_way\[0\].u_data_ram.u_macro fakeram7_256x256 + FIXED ( 1080 21984 ) FN ;
    - g_channel\[0\].g_way\[2\].u_data_ram.u_macro fakeram7_256x256 + FIXED ( 1080 106008 ) S ;
    - g_channel\[0\].g_way\[1\].u_data_ram.u_macro fakeram7_256x256 + FIXED ( 73560 21984 ) N ;
    - g_channel\[0\].g_way\[3\].u_data_ram.u_macro fakeram7_256x256 + FIXED ( 73560 106008 ) FS ;
    - g_channel\[1\].g_way\[0\].u_data_ram.u_macro fakeram7_256x256 + FIXED ( 148670 21984 ) N ;
    - g_channel\[1\].g_way\[2\].u_data_ram.u_macro fakeram7_256x256 + FIXED ( 148670 106008 ) S ;
    - g_channel\[1\].g_way\[1\].u_data_ram.u_macro fakeram7_256x256 + FIXED ( 221150 21984 ) N ;
    - g_channel\[1\].g_way\[3\].u_data_ram.u_macro fakeram7_256x256 + FIXED ( 221150 106008 ) FS ;
    - stray_buffer BUFx2_ASAP7_75t_R + PLACED ( 290000 200000 ) N ;
    - u_core_reset_sync.stage1_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -32 -32 ) ( 32 32 )
      + PLACED ( 318000 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -32 -32 ) ( 32 32 )
      + PLACED ( 318000 41000 ) N ;
    - xbar_rsp_data[300] + NET xbar_rsp_data[300] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -24 -24 ) ( 24 24 )
      + PLACED ( 50000 0 ) N ;
    - notice_valid + NET notice_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -24 -24 ) ( 24 24 )
      + PLACED ( 0 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M5 120 + SHAPE STRIPE ( 300000 1080 ) ( 300000 210920 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core_reset_sync.stage1_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_core_reset_sync.stage1_q QN ) + USE SIGNAL ;
    - xbar_rsp_data[300] ( PIN xbar_rsp_data[300] ) ( stray_buffer Y ) + USE SIGNAL
      + ROUTED M3 ( 280000 200000 ) ( 290000 * ) ;
END NETS
END DESIGN
