VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 624510 371520 ) ;
COMPONENTS 5 ;
    - u_cluster_0 trg_cluster + FIXED ( 161622 191700 ) N ;
    - u_cluster_1 trg_cluster + FIXED ( 385506 191700 ) N ;
    - u_cluster_2 trg_cluster + FIXED ( 161622 0 ) FS ;
    - u_cluster_3 trg_cluster + FIXED ( 385506 0 ) FS ;
    - u_dispatch trg_dispatch + FIXED ( 10800 10800 ) N ;
END COMPONENTS
END DESIGN
