VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - ra DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - rb DFFHQNx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - t0 TIELOx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
END COMPONENTS
END DESIGN
