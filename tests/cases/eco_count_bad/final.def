VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qer_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 16 ;
    - u_state.g_macro\[0\].u_bucket.u_ram fakeregfile_128x64 + FIXED ( 432 540 ) N ;
    - s8_read\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
    - s8_read\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11080 540 ) N ;
    - s9_write\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 1620 ) FS ;
    - s9_write\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11080 1620 ) FS ;
    - _1001_ NAND2x2_ASAP7_75t_R + PLACED ( 12160 540 ) N ;
    - _1002_ AO21x1_ASAP7_75t_R + PLACED ( 12592 540 ) N ;
    - _1003_ INVx1_ASAP7_75t_R + PLACED ( 13456 540 ) N ;
    - _1004_ XOR2x1_ASAP7_75t_R + PLACED ( 12160 1620 ) FS ;
    - input12 BUFx2_ASAP7_75t_R + PLACED ( 14104 540 ) N ;
    - output13 BUFx2_ASAP7_75t_R + PLACED ( 14104 1620 ) FS ;
    - eco_b0_hold_1 BUFx2_ASAP7_75t_R
      + PLACED ( 15184 540 ) N ;
    - eco_b0_hold_2 BUFx2_ASAP7_75t_R + PLACED ( 15184 1620 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 9568 540 ) N ;
    - FILLER_0_11 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 15616 540 ) N ;
    - FILLER_1_11 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 15616 1620 ) FS ;
END COMPONENTS
END DESIGN
