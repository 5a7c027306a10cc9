VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gongga_mcl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 379890 679330 ) ;
COMPONENTS 8 ;
    - u_slice0 mcl_slice + FIXED ( 0 0 ) N ;
    - u_slice1 mcl_slice + FIXED ( 209952 0 ) FN ;
    - u_slice2 mcl_slice + FIXED ( 0 169824 ) N ;
    - u_slice3 mcl_slice + FIXED ( 209952 169824 ) FN ;
    - u_slice4 mcl_slice + FIXED ( 0 344648 ) N ;
    - u_slice5 mcl_slice + FIXED ( 209952 344648 ) FN ;
    - u_slice6 mcl_slice + FIXED ( 0 514472 ) N ;
    - u_slice7 mcl_slice + FIXED ( 209952 514472 ) FN ;
END COMPONENTS
END DESIGN
