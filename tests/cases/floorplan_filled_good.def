VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57600 18900 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 33 ;
    - cell_0_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 3780 ) N ;
    - cell_0_1 sg13g2_buf_4 + PLACED ( 21600 3780 ) N ;
    - cell_0_2 sg13g2_buf_4 + PLACED ( 25440 3780 ) N ;
    - cell_0_3 sg13g2_buf_4 + PLACED ( 29280 3780 ) N ;
    - cell_0_4 sg13g2_inv_1 + PLACED ( 33120 3780 ) N ;
    - cell_0_5 sg13g2_nand2_1 + PLACED ( 34560 3780 ) N ;
    - fill_0_6 sg13g2_fill_8 + PLACED ( 36480 3780 ) N ;
    - fill_0_7 sg13g2_fill_8 + PLACED ( 40320 3780 ) N ;
    - fill_0_8 sg13g2_fill_8 + PLACED ( 44160 3780 ) N ;
    - fill_0_9 sg13g2_fill_8 + PLACED ( 48000 3780 ) N ;
    - fill_0_10 sg13g2_fill_2 + PLACED ( 51840 3780 ) N ;
    - cell_1_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) FS ;
    - cell_1_1 sg13g2_buf_4 + PLACED ( 21600 7560 ) FS ;
    - cell_1_2 sg13g2_buf_4 + PLACED ( 25440 7560 ) FS ;
    - cell_1_3 sg13g2_buf_4 + PLACED ( 29280 7560 ) FS ;
    - cell_1_4 sg13g2_inv_1 + PLACED ( 33120 7560 ) FS ;
    - cell_1_5 sg13g2_nand2_1 + PLACED ( 34560 7560 ) FS ;
    - fill_1_6 sg13g2_fill_8 + PLACED ( 36480 7560 ) FS ;
    - fill_1_7 sg13g2_fill_8 + PLACED ( 40320 7560 ) FS ;
    - fill_1_8 sg13g2_fill_8 + PLACED ( 44160 7560 ) FS ;
    - fill_1_9 sg13g2_fill_8 + PLACED ( 48000 7560 ) FS ;
    - fill_1_10 sg13g2_fill_2 + PLACED ( 51840 7560 ) FS ;
    - cell_2_0 sg13g2_sdfrbpq_1 + PLACED ( 4800 11340 ) N ;
    - cell_2_1 sg13g2_buf_4 + PLACED ( 21600 11340 ) N ;
    - cell_2_2 sg13g2_buf_4 + PLACED ( 25440 11340 ) N ;
    - cell_2_3 sg13g2_buf_4 + PLACED ( 29280 11340 ) N ;
    - cell_2_4 sg13g2_inv_1 + PLACED ( 33120 11340 ) N ;
    - cell_2_5 sg13g2_nand2_1 + PLACED ( 34560 11340 ) N ;
    - fill_2_6 sg13g2_fill_8 + PLACED ( 36480 11340 ) N ;
    - fill_2_7 sg13g2_fill_8 + PLACED ( 40320 11340 ) N ;
    - fill_2_8 sg13g2_fill_8 + PLACED ( 44160 11340 ) N ;
    - fill_2_9 sg13g2_fill_8 + PLACED ( 48000 11340 ) N ;
    - fill_2_10 sg13g2_fill_2 + PLACED ( 51840 11340 ) N ;
END COMPONENTS
END DESIGN
