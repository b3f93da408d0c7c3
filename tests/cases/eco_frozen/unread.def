VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - kept INVx1_ASAP7_75t_R PLACED ( 1000 270 ) N ;
    - moved NAND2xp75_ASAP7_75t_R + PLACED ( 2216 270 ) N ;
    - flipped BUFx2_ASAP7_75t_R + PLACED ( 3000 540 ) FS ;
    - added AND2x2_ASAP7_75t_R + PLACED ( 4000 540 ) FS ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6000 0 ) N ;
END COMPONENTS
END DESIGN
