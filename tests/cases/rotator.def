VERSION 5.8 ;
DESIGN pilotfish_ldpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 13 ;
    - u_rotator.stage_a[0] SDFHx1_ASAP7_75t_L + PLACED ( 10000 20000 ) N ;
    - u_rotator.stage_a[1] SDFHx1_ASAP7_75t_L + PLACED ( 11500 20500 ) N ;
    - u_rotator.stage_a[2] SDFHx1_ASAP7_75t_L + PLACED ( 13000 21000 ) N ;
    - u_rotator.stage_a[3] SDFHx1_ASAP7_75t_L + PLACED ( 14500 20000 ) N ;
    - u_rotator.stage_a[4] SDFHx1_ASAP7_75t_L + PLACED ( 16000 20500 ) N ;
    - u_rotator.stage_a[5] SDFHx1_ASAP7_75t_L + PLACED ( 17500 21000 ) N ;
    - u_rotator.stage_a[6] SDFHx1_ASAP7_75t_L + PLACED ( 19000 20000 ) N ;
    - u_rotator.stage_a[7] SDFHx1_ASAP7_75t_L + PLACED ( 20500 20500 ) N ;
    - u_rotator.stage_a[8] SDFHx1_ASAP7_75t_L + PLACED ( 22000 21000 ) N ;
    - u_rotator.stage_a[9] SDFHx1_ASAP7_75t_L + PLACED ( 23500 20000 ) N ;
    - u_rotator.stage_a[10] SDFHx1_ASAP7_75t_L + PLACED ( 25000 20500 ) N ;
    - u_rotator.stage_a[11] SDFHx1_ASAP7_75t_L + PLACED ( 26500 21000 ) N ;
    - u_lane.count[0] SDFHx1_ASAP7_75t_L + PLACED ( 2000 2000 ) N ;
END COMPONENTS
END DESIGN
