VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 8 ;
    - u_core.count_reg sg13g2_dfrbp_1 + PLACED ( 4800 3780 ) N ;
    - u_core.next_reg sg13g2_dfrbp_1 + PLACED ( 4800 7560 ) FS ;
    - u_core.sum sg13g2_xor2_1 + PLACED ( 14400 3780 ) N ;
    - u_core.carry sg13g2_and2_1 + PLACED ( 14400 7560 ) FS ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 19200 3780 ) N ;
    - hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 19200 7560 ) FS ;
    - hold3 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 24000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + SOURCE DIST + PLACED ( 24000 7560 ) FS ;
END COMPONENTS
END DESIGN
