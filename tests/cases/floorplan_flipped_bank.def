# Floorplan that breaks the targets; the floorplan check must reject it.
# The outline is 3:1, a chirp buffer is mirrored, a work bank faces away from the core, a row runs
# through a pin channel, two output pins sit above the chirp buffers, a supply pin is on TopMetal2,
# a stitched chain of two flops stands alone, and a spare flop ends it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1800000 600000 ) ;
ROW ROW_0 CoreSite 1740000 181440 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 200000 442260 FS DO 100 BY 1 STEP 480 0 ;
TRACKS X 0 DO 3750 STEP 480 LAYER Metal2 ;
COMPONENTS 9 ;
    - u_chirp_buffer0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 10080 469880 ) N ;
    - u_chirp_buffer1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIRM ( 815040 469880 ) FS ;
    - u_work_bank0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 10080 11340 ) FS ;
    - u_work_bank1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 446880 11340 ) FS ;
    - u_work_bank2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 883680 11340 ) N ;
    - u_work_bank3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIRM ( 1320480 11340 ) FS ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 1500000 200340 ) N ;
    - second_flop sg13g2_sdfrbpq_1 + PLACED ( 1520000 200340 ) N ;
    - spare_0_flop sg13g2_sdfrbpq_1 + FIXED ( 1540000 200340 ) N ;
END COMPONENTS
PINS 7 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1650000 599640 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 400000 599640 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900000 599640 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1799640 300000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1799640 310000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1799640 320000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1100 -5000 ) ( 1100 5000 )
        + FIXED ( 900000 300000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) ;
    - link ( first_flop Q ) ( second_flop SCD ) ;
    - spare_link ( second_flop Q ) ( spare_0_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( spare_0_flop Q ) ;
END NETS
END DESIGN
