VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_density_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 13 ;
    - u_capture.site_0 eco_cell + PLACED ( 100000 100000 ) N ;
    - u_capture.site_1 eco_cell + PLACED ( 105000 100000 ) N ;
    - u_capture.site_2 eco_cell + PLACED ( 110000 100000 ) N ;
    - u_capture.site_3 eco_cell + PLACED ( 115000 100000 ) N ;
    - u_engine.block_0 eco_cell + PLACED ( 70000 60000 ) N ;
    - u_engine.block_1 eco_cell + PLACED ( 110000 60000 ) N ;
    - u_engine.block_2 eco_cell + PLACED ( 150000 60000 ) N ;
    - u_engine.cell_0 eco_cell + PLACED ( 20000 180000 ) N ;
    - u_engine.cell_1 eco_cell + PLACED ( 50000 180000 ) N ;
    - u_engine.cell_2 eco_cell + PLACED ( 80000 180000 ) N ;
    - u_engine.cell_3 eco_cell + PLACED ( 110000 180000 ) N ;
    - u_engine.cell_4 eco_cell + PLACED ( 140000 180000 ) N ;
    - u_engine.cell_5 eco_cell + PLACED ( 170000 180000 ) N ;
END COMPONENTS
END DESIGN
