VERSION 5.8 ;
DESIGN illiniza ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 11 ;
    - u_lane0.product\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1000 1000 ) N ;
    - u_vector_file.input_group\[0\].entries\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 9000 1000 ) N ;
    - u_vector_file.input_group\[0\].u_clock_gate.u_cell sg13g2_slgcp_1 + PLACED ( 12000 1000 ) N ;
    - u_lane0.u_weights_layer0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 50000 50000 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 3000 1000 ) N ;
    - _101_ sg13g2_inv_1 + PLACED ( 5000 1000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 7000 1000 ) N ;
    - output1 sg13g2_buf_1 + PLACED ( 1000 5000 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 5000 5000 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 9000 5000 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 11000 5000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_lane0.product\[0\]$_DFF_P_ CLK ) ( u_vector_file.input_group\[0\].u_clock_gate.u_cell CLK )
      ( u_lane0.u_weights_layer0.u_macro A_CLK ) + USE CLOCK ;
    - _000_ ( hold1 X ) ( _100_ A ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - _001_ ( _100_ Y ) ( u_lane0.product\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _002_ ( _101_ Y ) ( u_lane0.product\[0\]$_DFF_P_ SCE ) ( u_vector_file.input_group\[0\].entries\[0\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - _003_ ( u_lane0.product\[0\]$_DFF_P_ Q ) ( output1 A ) ( _101_ A ) + USE SIGNAL ;
    - result_valid ( output1 X ) ( PIN result_valid ) + USE SIGNAL ;
END NETS
END DESIGN
