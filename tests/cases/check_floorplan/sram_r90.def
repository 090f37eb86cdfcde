VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200880 199800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3680 BY 1 STEP 54 0 ;
ROW ROW_511_8 asap7sc7p5t 167940 198450 FS DO 260 BY 1 STEP 54 0 ;
COMPONENTS 16 ;
    - g_lane\[0\].u_threshold.u_macro fakeram_256x128 + FIXED ( 1080 55296 ) FN ;
    - g_lane\[0\].u_tree.u_macro fakeram7_64x28 + FIXED ( 1080 48240 ) FN ;
    - g_lane\[1\].u_threshold.u_macro fakeram_256x128 + FIXED ( 34040 55296 ) N ;
    - g_lane\[1\].u_tree.u_macro fakeram7_64x28 + FIXED ( 36130 48240 ) W ;
    - g_lane\[2\].u_threshold.u_macro fakeram_256x128 + FIXED ( 50760 55296 ) FN ;
    - g_lane\[2\].u_tree.u_macro fakeram7_64x28 + FIXED ( 50760 48240 ) FN ;
    - g_lane\[3\].u_threshold.u_macro fakeram_256x128 + FIXED ( 83720 55296 ) N ;
    - g_lane\[3\].u_tree.u_macro fakeram7_64x28 + FIXED ( 85810 48240 ) N ;
    - g_lane\[4\].u_threshold.u_macro fakeram_256x128 + FIXED ( 100440 55296 ) FN ;
    - g_lane\[4\].u_tree.u_macro fakeram7_64x28 + FIXED ( 100440 48240 ) FN ;
    - g_lane\[5\].u_threshold.u_macro fakeram_256x128 + FIXED ( 133400 55296 ) N ;
    - g_lane\[5\].u_tree.u_macro fakeram7_64x28 + FIXED ( 135490 48240 ) N ;
    - g_lane\[6\].u_threshold.u_macro fakeram_256x128 + FIXED ( 150120 55296 ) FN ;
    - g_lane\[6\].u_tree.u_macro fakeram7_64x28 + FIXED ( 150120 48240 ) FN ;
    - g_lane\[7\].u_threshold.u_macro fakeram_256x128 + FIXED ( 183080 55296 ) N ;
    - g_lane\[7\].u_tree.u_macro fakeram7_64x28 + FIXED ( 185170 48240 ) N ;
END COMPONENTS
END DESIGN
