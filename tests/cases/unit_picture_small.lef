VERSION 5.8 ;
MACRO CELL_A
  CLASS CORE ;
  SIZE 2.4 BY 3.78 ;
END CELL_A
MACRO RAM_A
  CLASS BLOCK ;
  SIZE 60 BY 20 ;
END RAM_A
END LIBRARY
