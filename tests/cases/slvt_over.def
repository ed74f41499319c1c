VERSION 5.8 ;
DESIGN pilotfish_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 12 ;
    - cell_0 NAND2x1_ASAP7_75t_L + PLACED ( 0 1000 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_L + PLACED ( 2000 1000 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - cell_4 NAND2x1_ASAP7_75t_L + PLACED ( 4000 1000 ) N ;
    - cell_5 NAND2x1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - cell_6 NAND2x1_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
    - fast_0 BUFx4_ASAP7_75t_SL + PLACED ( 0 2000 ) N ;
    - fast_1 BUFx4_ASAP7_75t_SL + PLACED ( 1000 2000 ) N ;
    - fast_2 BUFx4_ASAP7_75t_SL + PLACED ( 2000 2000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 3000 ) N ;
    - u_macro fakeram7_256x256 + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
