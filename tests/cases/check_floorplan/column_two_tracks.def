VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 111900 132000 ) ;
COMPONENTS 4 ;
    - u_cell_store.u_check.u_ram fakeram7_64x28 + FIXED ( 19700 30912 ) FN ;
    - u_cell_store.u_payload0.u_ram fakeram7_64x256 + FIXED ( 1080 83856 ) FN ;
    - u_cell_store.u_payload1.u_ram fakeram7_64x256 + FIXED ( 1080 36960 ) FN ;
    - u_group_table.u_table.u_ram fakeram_256x128 + FIXED ( 94088 46656 ) N ;
END COMPONENTS
END DESIGN
