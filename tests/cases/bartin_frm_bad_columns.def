# Bad input of the column check, written for it: the top's die, tracks and gcell
# grid as in release_2, with partitions 3 and 4 and SRAM pairs 3 and 4 in their
# places. Routing blockages on M2, M4 and M6 cover both columns up to 103.8 um,
# which leaves 42 tracks at the north edge. The guides beside it take 40 nets
# across pair 3 there and 4 across pair 4.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bartin_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 591408 104490 ) ;
TRACKS Y 16 DO 1633 STEP 64 LAYER M6 ;
TRACKS Y 12 DO 2177 STEP 48 LAYER M4 ;
TRACKS Y 45 DO 387 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 387 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 387 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 387 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 387 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 387 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 386 STEP 270 LAYER M2 ;
GCELLGRID X 0 DO 1037 STEP 570 ;
GCELLGRID Y 0 DO 183 STEP 570 ;
COMPONENTS 6 ;
    - u_ram_3.u_bank_0 fakeregfile_128x64 + FIXED ( 224208 69120 ) N ;
    - u_ram_3.u_bank_1 fakeregfile_128x64 + FIXED ( 232568 69120 ) FN ;
    - u_ram_4.u_bank_0 fakeregfile_128x64 + FIXED ( 350190 69120 ) N ;
    - u_ram_4.u_bank_1 fakeregfile_128x64 + FIXED ( 358550 69120 ) FN ;
    - u_slice_3 frm_slice + FIXED ( 224208 4320 ) N ;
    - u_slice_4 frm_slice + FIXED ( 297648 4320 ) N ;
END COMPONENTS
BLOCKAGES 6 ;
    - LAYER M2 RECT ( 224208 0 ) ( 240928 103800 ) ;
    - LAYER M4 RECT ( 224208 0 ) ( 240928 103800 ) ;
    - LAYER M6 RECT ( 224208 0 ) ( 240928 103800 ) ;
    - LAYER M2 RECT ( 350190 0 ) ( 366910 103800 ) ;
    - LAYER M4 RECT ( 350190 0 ) ( 366910 103800 ) ;
    - LAYER M6 RECT ( 350190 0 ) ( 366910 103800 ) ;
END BLOCKAGES
END DESIGN
