VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - kept INVx1_ASAP7_75t_R + PLACED ( 1000 270 ) N ;
    - moved NAND2xp5_ASAP7_75t_R + PLACED ( 2000 270 ) N ;
    - flipped BUFx2_ASAP7_75t_R + PLACED ( 3000 540 ) N ;
    - removed NOR2xp33_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4000 540 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5000 0 ) N ;
END COMPONENTS
END DESIGN
