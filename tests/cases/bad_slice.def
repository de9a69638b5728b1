VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hje_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 97200 64800 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 1760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 2430 FS DO 1760 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 10260 N DO 1760 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 62100 N DO 1760 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - g_bank\[0\].u_sub_bank.u_dense.g_macro\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 10800 ) N ;
    - g_bank\[0\].u_sub_bank.u_dense.g_macro\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 31860 10800 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - u_port.in_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - u_port.res_valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - u_port.inverter INVx1_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 5004 0 ) N ;
    - in_valid[0] + NET in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 200 12 )
        + PLACED ( 0 30012 ) N ;
    - res_valid[0] + NET res_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 0 ) ( 16 200 )
        + PLACED ( 20016 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_port.in_valid_q CLK ) ( u_port.res_valid_q CLK ) ;
    - in_valid[0] ( PIN in_valid[0] ) ( u_port.in_valid_q D ) ;
    - res_valid[0] ( PIN res_valid[0] ) ( u_port.res_valid_q QN ) ;
END NETS
END DESIGN
