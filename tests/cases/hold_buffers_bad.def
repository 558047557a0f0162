VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 9 ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 4800 3780 ) N ;
    - first_reg sg13g2_sdfrbp_1 + PLACED ( 4800 7560 ) N ;
    - second_reg sg13g2_sdfrbp_1 + PLACED ( 4800 11340 ) FS ;
    - logic_1 sg13g2_nand2_1 + PLACED ( 20160 3780 ) N ;
    - logic_2 sg13g2_xor2_1 + PLACED ( 20160 7560 ) FS ;
    - hold1 sg13g2_buf_1 + PLACED ( 20160 11340 ) N ;
    - hold2 sg13g2_buf_2 + PLACED ( 24960 11340 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 28800 3780 ) N ;
    - FILLER_0_2 sg13g2_fill_8 + PLACED ( 28800 7560 ) FS ;
END COMPONENTS
END DESIGN
