VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 50000 ) ;
COMPONENTS 7 ;
    - u_crossbar.g_bank\[0\].u_bank.u_sram.u_macro RAM_A + FIXED ( 10000 25000 ) N ;
    - u_crossbar._201_ CELL_A + PLACED ( 80000 30240 ) N ;
    - g_lane\[0\].u_lane._202_ CELL_A + PLACED ( 100000 15120 ) FS ;
    - g_lane\[0\].u_lane._203_ CELL_A
      + PLACED ( 102400 15120 ) FS ;
    - g_lane\[1\].u_lane._204_ CELL_A + PLACED ( 150000 15120 ) N ;
    - input1 CELL_A + PLACED ( 2000 15120 ) N ;
    - spare_1_1 CELL_A + UNPLACED ;
END COMPONENTS
END DESIGN
