VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hje_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 N DO 360 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1080 2160 ) N ;
    - u_root_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_SL + PLACED ( 5400 2160 ) N ;
    - gated_q SDFHx1_ASAP7_75t_R + PLACED ( 7020 2160 ) N ;
    - free_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
    - free_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 13500 2160 ) N ;
    - free_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 16740 2160 ) N ;
    - inverter INVx1_ASAP7_75t_SL + PLACED ( 19980 2160 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 5004 0 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 8028 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_root_gate.u_icg CLK ) ( clock_buffer A ) ;
    - enable ( PIN enable ) ( u_root_gate.u_icg ENA ) ( inverter A ) ;
    - gated_clk ( u_root_gate.u_icg GCLK ) ( gated_q CLK ) ;
    - free_clk ( clock_buffer Y ) ( free_q\[0\] CLK ) ( free_q\[1\] CLK ) ( free_q\[2\] CLK ) ;
END NETS
END DESIGN
