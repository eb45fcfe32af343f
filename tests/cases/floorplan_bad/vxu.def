VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vxu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 181600 400000 ) ;

COMPONENTS 11 ;
    - g_tile[0].u_tile vxu_tile + FIXED ( 10800 27000 ) FS ;
    - g_tile[1].u_tile vxu_tile + FIXED ( 10800 73980 ) N ;
    - g_tile[2].u_tile vxu_tile + FIXED ( 10800 118260 ) N ;
    - g_tile[3].u_tile vxu_tile + FIXED ( 10800 165240 ) N ;
    - g_tile[4].u_tile vxu_tile + FIXED ( 10800 216120 ) FS ;
    - g_tile[5].u_tile vxu_tile + FIXED ( 10800 263100 ) N ;
    - g_tile[6].u_tile vxu_tile + FIXED ( 10800 307380 ) FS ;
    - g_tile[7].u_tile vxu_tile + FIXED ( 10800 354360 ) N ;
    - u_dispatch.valid_q SDFHx1_ASAP7_75t_R + PLACED ( 90000 5000 ) N ;
    - u_regfile.ready_q SDFHx1_ASAP7_75t_R + PLACED ( 95000 5000 ) N ;
    - u_west_column.arrive_q SDFHx1_ASAP7_75t_R + PLACED ( 5000 40000 ) N ;
END COMPONENTS

PINS 10 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 90800 0 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 91760 0 ) N ;
    - stream_e_in[0] + NET stream_e_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 30012 ) N ;
    - stream_e_in[1] + NET stream_e_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 0 29964 ) N ;
    - stream_w_out[0] + NET stream_w_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( 0 -16 ) ( 84 16 ) + PLACED ( 0 30208 ) N ;
    - stream_e_out[0] + NET stream_e_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -84 -12 ) ( 0 12 ) + PLACED ( 181600 30012 ) N ;
    - stream_w_in[0] + NET stream_w_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -84 -16 ) ( 0 16 ) + PLACED ( 181600 30208 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 60000 0 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 61000 0 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 121000 0 ) N ;
END PINS

NETS 5 ;
    - clk ( PIN clk ) ( u_dispatch.valid_q CLK ) ( u_west_column.arrive_q CLK ) ;
    - axi_clk ( PIN axi_clk ) ( u_regfile.ready_q CLK ) ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_dispatch.valid_q SI ) ;
    - dispatch_q ( u_dispatch.valid_q QN ) ( u_regfile.ready_q SI ) ;
    - regfile_q ( u_regfile.ready_q QN ) ( PIN scan_out[32] ) ;
END NETS

END DESIGN
