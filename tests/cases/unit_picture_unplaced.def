VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fbe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
COMPONENTS 3 ;
    - u_input._101_ sg13g2_inv_1 ;
    - g_lane\[0\].u_lane._102_ sg13g2_inv_1 + UNPLACED ;
    - u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist ;
END COMPONENTS
END DESIGN
