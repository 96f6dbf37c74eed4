# Bad input of the channel check, written for it: the top's eight partitions as
# placed in the floorplan, with slices 4 to 7 moved 6 um east, so that the channel
# between slices 3 and 4 is 10.173 um, over the 10 um limit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bartin_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 591408 104490 ) ;
COMPONENTS 8 ;
    - u_slice_0 frm_slice + FIXED ( 3888 4320 ) N ;
    - u_slice_1 frm_slice + FIXED ( 77328 4320 ) N ;
    - u_slice_2 frm_slice + FIXED ( 150768 4320 ) N ;
    - u_slice_3 frm_slice + FIXED ( 224208 4320 ) N ;
    - u_slice_4 frm_slice + FIXED ( 303648 4320 ) N ;
    - u_slice_5 frm_slice + FIXED ( 377088 4320 ) N ;
    - u_slice_6 frm_slice + FIXED ( 450528 4320 ) N ;
    - u_slice_7 frm_slice + FIXED ( 523968 4320 ) N ;
END COMPONENTS
END DESIGN
