VERSION 5.8 ;
DESIGN iru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1814400 907200 ) ;
COMPONENTS 3 ;
    - u_work_bank1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1251840 777080 ) N ;
    - u_sequencer.u_engine.held_word\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1234560 381780 ) N ;
    - _28807_ sg13g2_inv_1 + PLACED ( 322560 423360 ) FS ;
END COMPONENTS
END DESIGN
