VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_map_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 60480 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 0 37800 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 0 41580 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 0 45360 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 0 49140 FS DO 1250 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 0 52920 N DO 1250 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 0 56700 FS DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - reg_a sg13g2_dfrbpq_1 + PLACED ( 60000 30240 ) N ;
    - reg_b sg13g2_dfrbpq_1 + PLACED ( 80160 30240 ) N ;
    - reg_c sg13g2_dfrbpq_1 + PLACED ( 69600 45360 ) N ;
    - buf_out sg13g2_buf_2 + PLACED ( 100320 30240 ) N ;
    - spare_g00_sg13g2_tielo_0 sg13g2_tielo + FIRM ( 40320 3780 ) FS ;
    - spare_g00_sg13g2_dfrbpq_1_0 sg13g2_dfrbpq_1 + FIRM ( 42240 3780 ) FS ;
    - spare_g00_sg13g2_nand2_1_0 sg13g2_nand2_1 + FIRM ( 40320 7560 ) N ;
    - spare_g00_sg13g2_nand2_1_1 sg13g2_nand2_1 + FIRM ( 42240 7560 ) N ;
    - spare_g00_sg13g2_inv_1_0 sg13g2_inv_1 + FIRM ( 44160 7560 ) N ;
    - spare_g01_sg13g2_tielo_0 sg13g2_tielo + FIRM ( 499200 3780 ) FS ;
    - spare_g01_sg13g2_nand2_1_0 sg13g2_nand2_1 + FIRM ( 499200 7560 ) N ;
    - spare_g01_sg13g2_xnor2_1_0 sg13g2_xnor2_1 + FIRM ( 501120 7560 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 30000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 20000 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150000 60330 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( reg_a CLK ) ( reg_b CLK ) ( reg_c CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( reg_a RESET_B ) ( reg_b RESET_B ) ( reg_c RESET_B ) + USE SIGNAL ;
    - out ( PIN out ) ( buf_out X ) + USE SIGNAL ;
    - q_a ( reg_a Q ) ( reg_b D ) ( spare_g00_sg13g2_nand2_1_0 A ) + USE SIGNAL ;
    - q_b ( reg_b Q ) ( spare_g00_sg13g2_nand2_1_0 B ) + USE SIGNAL ;
    - q_c ( reg_c Q ) ( reg_a D ) ( buf_out A ) + USE SIGNAL ;
    - taken ( spare_g00_sg13g2_nand2_1_0 Y ) ( reg_c D ) + USE SIGNAL ;
    - spare_tie_g00_0 ( spare_g00_sg13g2_tielo_0 L_LO ) ( spare_g00_sg13g2_dfrbpq_1_0 CLK ) ( spare_g00_sg13g2_dfrbpq_1_0 D )
      ( spare_g00_sg13g2_dfrbpq_1_0 RESET_B ) ( spare_g00_sg13g2_nand2_1_1 A ) ( spare_g00_sg13g2_nand2_1_1 B )
      ( spare_g00_sg13g2_inv_1_0 A ) + USE SIGNAL ;
    - spare_tie_g01_0 ( spare_g01_sg13g2_tielo_0 L_LO ) ( spare_g01_sg13g2_nand2_1_0 A ) ( spare_g01_sg13g2_nand2_1_0 B )
      ( spare_g01_sg13g2_xnor2_1_0 A ) ( spare_g01_sg13g2_xnor2_1_0 B ) + USE SIGNAL ;
END NETS
END DESIGN
