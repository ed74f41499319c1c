VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pilotfish_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 39 ;
    - u_app.u_bank_a_0.u_macro ram_block + FIRM ( 10000 65000 ) FN ;
    - u_app.u_bank_b_0.u_macro ram_block + FIRM ( 50000 65000 ) N ;
    - u_check.u_bank_a_0.u_macro ram_block + FIRM ( 10000 5000 ) S ;
    - u_check.u_bank_b_0.u_macro ram_block + FIRM ( 50000 5000 ) E ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 45000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 8000 45000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 14000 45000 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 20000 45000 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 26000 45000 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 31000 65500 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_L + PLACED ( 38000 45000 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_L + PLACED ( 44000 45000 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_L + PLACED ( 50000 45000 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_L + PLACED ( 56000 45000 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_L + PLACED ( 62000 45000 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_L + PLACED ( 68000 45000 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_L + PLACED ( 74000 45000 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_L + PLACED ( 80000 45000 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_L + PLACED ( 86000 45000 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_L + PLACED ( 92000 45000 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_L + PLACED ( 2000 47700 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_L + PLACED ( 8000 47700 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_L + PLACED ( 14000 47700 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_L + PLACED ( 20000 47700 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_L + PLACED ( 26000 47700 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_L + PLACED ( 32000 47700 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_L + PLACED ( 38000 47700 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_L + PLACED ( 44000 47700 ) N ;
    - flop_24 SDFHx1_ASAP7_75t_L + PLACED ( 50000 47700 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_L + PLACED ( 56000 47700 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_L + PLACED ( 62000 47700 ) N ;
    - flop_27 SDFHx1_ASAP7_75t_L + PLACED ( 68000 47700 ) N ;
    - flop_28 SDFHx1_ASAP7_75t_L + PLACED ( 74000 47700 ) N ;
    - flop_29 SDFHx1_ASAP7_75t_L + PLACED ( 80000 47700 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_L + PLACED ( 86000 47700 ) N ;
    - flop_31 SDFHx1_ASAP7_75t_L + PLACED ( 92000 47700 ) N ;
    - lockup_15 DLLx1_ASAP7_75t_L + PLACED ( 92000 50000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1000 40000 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 3000 50000 ) N ;
END COMPONENTS
PINS 40 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50000 99958 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51000 99958 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45000 99958 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46000 99958 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 99958 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53000 99958 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 99958 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 54000 99958 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 99958 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 55000 99958 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33000 99958 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 56000 99958 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34000 99958 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57000 99958 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35000 99958 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 58000 99958 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36000 99958 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59000 99958 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37000 99958 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 99958 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38000 99958 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61000 99958 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39000 99958 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 99958 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 99958 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63000 99958 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 99958 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64000 99958 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42000 99958 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65000 99958 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43000 99958 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66000 99958 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44000 99958 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 67000 99958 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45000 99958 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 68000 99958 ) N ;
    - llr_valid + NET llr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99958 52000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 99958 50000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 90000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -800 ) ( 800 800 )
        + FIXED ( 5000 50000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 45000 ) ( 100000 45000 )
      NEW M8 400 + SHAPE STRIPE ( 0 47700 ) ( 100000 47700 )
      NEW M9 1600 + SHAPE STRIPE ( 5000 0 ) ( 5000 100000 ) ;
END SPECIALNETS
NETS 54 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( flop_8 CLK ) ( flop_9 CLK ) ( flop_10 CLK ) ( flop_11 CLK ) ( flop_12 CLK ) ( flop_13 CLK ) ( flop_14 CLK ) ( flop_15 CLK ) ( flop_16 CLK ) ( flop_17 CLK ) ( flop_18 CLK ) ( flop_19 CLK ) ( flop_20 CLK ) ( flop_21 CLK ) ( flop_22 CLK ) ( flop_23 CLK ) ( flop_24 CLK ) ( flop_25 CLK ) ( flop_26 CLK ) ( flop_27 CLK ) ( flop_28 CLK ) ( flop_29 CLK ) ( flop_30 CLK ) ( lockup_15 CLK ) ;
    - axi_clk ( PIN axi_clk ) ( flop_31 CLK ) ;
    - rst_n ( PIN rst_n ) ( buffer_0 A ) ;
    - rst_buffered ( buffer_0 Y ) ( flop_0 D ) ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_7 SE ) ( flop_8 SE ) ( flop_9 SE ) ( flop_10 SE ) ( flop_11 SE ) ( flop_12 SE ) ( flop_13 SE ) ( flop_14 SE ) ( flop_15 SE ) ( flop_16 SE ) ( flop_17 SE ) ( flop_18 SE ) ( flop_19 SE ) ( flop_20 SE ) ( flop_21 SE ) ( flop_22 SE ) ( flop_23 SE ) ( flop_24 SE ) ( flop_25 SE ) ( flop_26 SE ) ( flop_27 SE ) ( flop_28 SE ) ( flop_29 SE ) ( flop_30 SE ) ( flop_31 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_1 SI ) ;
    - q_0 ( flop_0 QN ) ( flop_1 D ) ( PIN scan_out[0] ) ;
    - q_1 ( flop_1 QN ) ( flop_0 SI ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_2 SI ) ;
    - q_2 ( flop_2 QN ) ( flop_3 SI ) ;
    - q_3 ( flop_3 QN ) ( PIN scan_out[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_4 SI ) ;
    - q_4 ( flop_4 QN ) ( flop_5 SI ) ;
    - q_5 ( flop_5 QN ) ( PIN scan_out[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_6 SI ) ;
    - q_6 ( flop_6 QN ) ( flop_7 SI ) ;
    - q_7 ( flop_7 QN ) ( PIN scan_out[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_8 SI ) ;
    - q_8 ( flop_8 QN ) ( flop_9 SI ) ;
    - q_9 ( flop_9 QN ) ( PIN scan_out[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_10 SI ) ;
    - q_10 ( flop_10 QN ) ( flop_11 SI ) ;
    - q_11 ( flop_11 QN ) ( PIN scan_out[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_12 SI ) ;
    - q_12 ( flop_12 QN ) ( flop_13 SI ) ;
    - q_13 ( flop_13 QN ) ( PIN scan_out[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_14 SI ) ;
    - q_14 ( flop_14 QN ) ( flop_15 SI ) ;
    - q_15 ( flop_15 QN ) ( PIN scan_out[7] ) ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop_16 SI ) ;
    - q_16 ( flop_16 QN ) ( flop_17 SI ) ;
    - q_17 ( flop_17 QN ) ( PIN scan_out[8] ) ;
    - scan_in[9] ( PIN scan_in[9] ) ( flop_18 SI ) ;
    - q_18 ( flop_18 QN ) ( flop_19 SI ) ;
    - q_19 ( flop_19 QN ) ( PIN scan_out[9] ) ;
    - scan_in[10] ( PIN scan_in[10] ) ( flop_20 SI ) ;
    - q_20 ( flop_20 QN ) ( flop_21 SI ) ;
    - q_21 ( flop_21 QN ) ( PIN scan_out[10] ) ;
    - scan_in[11] ( PIN scan_in[11] ) ( flop_22 SI ) ;
    - q_22 ( flop_22 QN ) ( flop_23 SI ) ;
    - q_23 ( flop_23 QN ) ( PIN scan_out[11] ) ;
    - scan_in[12] ( PIN scan_in[12] ) ( flop_24 SI ) ;
    - q_24 ( flop_24 QN ) ( flop_25 SI ) ;
    - q_25 ( flop_25 QN ) ( PIN scan_out[12] ) ;
    - scan_in[13] ( PIN scan_in[13] ) ( flop_26 SI ) ;
    - q_26 ( flop_26 QN ) ( flop_27 SI ) ;
    - q_27 ( flop_27 QN ) ( PIN scan_out[13] ) ;
    - scan_in[14] ( PIN scan_in[14] ) ( flop_28 SI ) ;
    - q_28 ( flop_28 QN ) ( flop_29 SI ) ;
    - q_29 ( flop_29 QN ) ( PIN scan_out[14] ) ;
    - scan_in[15] ( PIN scan_in[15] ) ( flop_30 SI ) ;
    - q_30 ( flop_30 QN ) ( lockup_15 D ) ;
    - lockup_15 ( lockup_15 Q ) ( flop_31 SI ) ;
    - q_31 ( flop_31 QN ) ( PIN scan_out[15] ) ;
END NETS
END DESIGN
