# Bad input of the scan chain report, written for it: three chains on scan bits 0 to 2.
# Chain 0 is whole, through a port buffer and a lockup latch. Chain 1 stops at b1,
# whose output reaches no scan_out. Chain 2 turns back from c1 through a buffer into
# the net of c0, so that it comes to c1 again. The flop d0 is on no chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_chains_broken ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - a0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - lockup DLLx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - a1 SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - b0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - b1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - c0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
    - c1 SDFHx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
    - back_buffer BUFx2_ASAP7_75t_R + PLACED ( 8640 5400 ) N ;
    - d0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 7560 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET a1_out + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( a0 CLK ) ( lockup CLK ) ( a1 CLK ) ( b0 CLK ) ( b1 CLK ) ( c0 CLK ) ( c1 CLK ) ( d0 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buffer A ) ;
    - in_buffer_out ( in_buffer Y ) ( a0 SI ) ;
    - a0_out ( a0 QN ) ( lockup D ) ;
    - lockup_out ( lockup Q ) ( a1 SI ) ;
    - a1_out ( a1 QN ) ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( b0 SI ) ;
    - b0_out ( b0 QN ) ( b1 SI ) ;
    - b1_out ( b1 QN ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( c0 SI ) ;
    - c0_out ( c0 QN ) ( back_buffer Y ) ( c1 SI ) ;
    - c1_out ( c1 QN ) ( back_buffer A ) ;
END NETS
END DESIGN
