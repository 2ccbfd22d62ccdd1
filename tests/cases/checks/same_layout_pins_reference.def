VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN penola_dsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1421760 642600 ) ;
COMPONENTS 4 ;
    - lane\[0\].u_lane.u_delay_buffer.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 427920 ) N ;
    - lane\[0\].u_lane.u_sine_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 152160 30900 ) FS ;
    - chain0_reg sg13g2_sdfrbpq_1 + PLACED ( 807520 381780 ) N ;
    - chain1_reg sg13g2_sdfrbpq_1 + PLACED ( 827680 381780 ) N ;
END COMPONENTS
PINS 2 ;
    - rotated_valid[0] + NET rotated_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -140 ) ( 0 140 )
        + PLACED ( 1421760 215120 ) N ;
    - rotated_valid[1] + NET rotated_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -140 ) ( 0 140 )
        + PLACED ( 1421760 235120 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED Metal5 2400 + SHAPE STRIPE ( 10080 450000 ) ( 794560 450000 )
      NEW Metal5 2400 + SHAPE STRIPE ( 10080 500000 ) ( 794560 500000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 300000 10080 ) ( 300000 632520 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 381780 ) ( 1411680 381780 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal5 2400 + SHAPE STRIPE ( 10080 470000 ) ( 794560 470000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 350000 10080 ) ( 350000 632520 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10080 385560 ) ( 1411680 385560 ) ;
END SPECIALNETS
END DESIGN
