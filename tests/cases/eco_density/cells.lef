VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO eco_cell
  CLASS CORE ;
  SIZE 4.6 BY 2.72 ;
END eco_cell

MACRO eco_wide
  CLASS CORE ;
  SIZE 60.0 BY 60.0 ;
END eco_wide

END LIBRARY
