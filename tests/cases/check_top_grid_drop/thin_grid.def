VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN thin_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 3 ;
    - via6_7 + VIARULE M7_M6 + CUTSIZE 32 32 + LAYERS M6 V6 M7 + CUTSPACING 308 48 + ENCLOSURE 11 48 86 11 + ROWCOL 3 2 ;
    - via7_8 + VIARULE M8_M7 + CUTSIZE 32 32 + LAYERS M7 V7 M8 + CUTSPACING 46 46 + ENCLOSURE 22 0 11 4 + ROWCOL 21 7 ;
    - via8_9 + VIARULE M9_M8 + CUTSIZE 40 40 + LAYERS M8 V8 M9 + CUTSPACING 74 74 + ENCLOSURE 0 39 39 20 + ROWCOL 14 14 ;
END VIAS
COMPONENTS 1 ;
    - u_cluster_0 trg_cluster + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 )
      NEW M7 544 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
      NEW M7 0 + SHAPE STRIPE ( 20000 50000 ) via7_8
      NEW M6 0 + SHAPE STRIPE ( 20000 10000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 20000 30000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 20000 50000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 20000 70000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 20000 90000 ) via6_7
      NEW M7 544 + SHAPE STRIPE ( 80000 0 ) ( 80000 100000 )
      NEW M7 0 + SHAPE STRIPE ( 80000 50000 ) via7_8
      NEW M6 0 + SHAPE STRIPE ( 80000 10000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 80000 30000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 80000 50000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 80000 70000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 80000 90000 ) via6_7
      NEW M8 0 + SHAPE STRIPE ( 50000 50000 ) via8_9 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 53000 0 ) ( 53000 100000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 53000 ) ( 100000 53000 )
      NEW M7 544 + SHAPE STRIPE ( 23000 0 ) ( 23000 100000 )
      NEW M7 0 + SHAPE STRIPE ( 23000 53000 ) via7_8
      NEW M6 0 + SHAPE STRIPE ( 23000 13000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 23000 33000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 23000 53000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 23000 73000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 23000 93000 ) via6_7
      NEW M7 544 + SHAPE STRIPE ( 83000 0 ) ( 83000 100000 )
      NEW M7 0 + SHAPE STRIPE ( 83000 53000 ) via7_8
      NEW M6 0 + SHAPE STRIPE ( 83000 13000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 83000 33000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 83000 53000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 83000 73000 ) via6_7
      NEW M6 0 + SHAPE STRIPE ( 83000 93000 ) via6_7
      NEW M8 0 + SHAPE STRIPE ( 53000 53000 ) via8_9 ;
END SPECIALNETS
END DESIGN
