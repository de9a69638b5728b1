VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gds_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 50000 ) ;
COMPONENTS 3 ;
- u_inverter INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- u_memory fakeram_256x64 + PLACED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
