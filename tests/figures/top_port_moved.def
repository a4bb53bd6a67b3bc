VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mms_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259200 352350 ) ;

ROW ROW_0 asap7sc7p5t 1080 336690 FS DO 4760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 336960 N DO 4760 BY 1 STEP 54 0 ;

COMPONENTS 18 ;
    - u_port0 mms_port + FIXED ( 1728 5400 ) N ;
    - u_port1 mms_port + FIXED ( 66528 1080 ) N ;
    - u_port2 mms_port + FIXED ( 131328 5400 ) N ;
    - u_port3 mms_port + FIXED ( 196128 5400 ) N ;
    - u_reasm0.u_bank0.u_macro fakeram_256x128 + FIXED ( 1728 250560 ) FN ;
    - u_reasm0.u_bank1.u_macro fakeram_256x128 + FIXED ( 46656 250560 ) N ;
    - u_reasm0.u_desc.u_macro fakeram7_64x21 + FIXED ( 38880 321840 ) N ;
    - u_reasm1.u_bank0.u_macro fakeram_256x128 + FIXED ( 66528 250560 ) FN ;
    - u_reasm1.u_bank1.u_macro fakeram_256x128 + FIXED ( 111456 250560 ) N ;
    - u_reasm1.u_desc.u_macro fakeram7_64x21 + FIXED ( 103680 321840 ) N ;
    - u_reasm2.u_bank0.u_macro fakeram_256x128 + FIXED ( 131328 250560 ) FN ;
    - u_reasm2.u_bank1.u_macro fakeram_256x128 + FIXED ( 176256 250560 ) N ;
    - u_reasm2.u_desc.u_macro fakeram7_64x21 + FIXED ( 168480 321840 ) N ;
    - u_reasm3.u_bank0.u_macro fakeram_256x128 + FIXED ( 196128 250560 ) FN ;
    - u_reasm3.u_bank1.u_macro fakeram_256x128 + FIXED ( 241056 250560 ) N ;
    - u_reasm3.u_desc.u_macro fakeram7_64x21 + FIXED ( 233280 321840 ) N ;
    - PHY_EDGE_ROW_0_Left TAPCELL_ASAP7_75t_R + FIXED ( 1080 336690 ) FS ;
    - u_regs.cfg_q_reg BUFx2_ASAP7_75t_R + FIXED ( 2160 336690 ) FS ;
END COMPONENTS

END DESIGN
