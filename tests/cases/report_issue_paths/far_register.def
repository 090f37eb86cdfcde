VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_dispatch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 500000 100000 ) ;
COMPONENTS 8 ;
    - g_issue\[0\].sram fakeram_256x128 + FIXED ( 300000 8000 ) N ;
    - g_issue\[0\].word SDFHx1_ASAP7_75t_R + PLACED ( 480000 20000 ) N ;
    - g_issue\[0\].valid SDFHx1_ASAP7_75t_R + PLACED ( 480000 20270 ) FS ;
    - g_issue\[0\].credit SDFHx1_ASAP7_75t_R + PLACED ( 480000 20540 ) N ;
    - g_issue\[1\].sram fakeram_256x128 + FIXED ( 20000 8000 ) N ;
    - g_issue\[1\].word SDFHx1_ASAP7_75t_R + PLACED ( 40000 60000 ) N ;
    - g_issue\[1\].valid SDFHx1_ASAP7_75t_R + PLACED ( 480000 80000 ) N ;
    - g_issue\[1\].credit SDFHx1_ASAP7_75t_R + PLACED ( 480000 80270 ) FS ;
END COMPONENTS
PINS 6 ;
    - issue_word[0] + NET issue_word[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 500000 20000 ) N ;
    - issue_valid[0] + NET issue_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 500000 21000 ) N ;
    - issue_credit[0] + NET issue_credit[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 500000 22000 ) N ;
    - issue_word[1] + NET issue_word[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 500000 80000 ) N ;
    - issue_valid[1] + NET issue_valid[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 500000 81000 ) N ;
    - issue_credit[1] + NET issue_credit[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 500000 82000 ) N ;
END PINS
NETS 8 ;
    - issue_word[0] ( PIN issue_word[0] ) ( g_issue\[0\].word QN ) + USE SIGNAL ;
    - issue_valid[0] ( PIN issue_valid[0] ) ( g_issue\[0\].valid QN ) + USE SIGNAL ;
    - issue_credit[0] ( PIN issue_credit[0] ) ( g_issue\[0\].credit D ) + USE SIGNAL ;
    - entries_0 ( g_issue\[0\].sram rd_out[0] ) ( g_issue\[0\].word D ) + USE SIGNAL ;
    - issue_word[1] ( PIN issue_word[1] ) ( g_issue\[1\].word QN ) + USE SIGNAL ;
    - issue_valid[1] ( PIN issue_valid[1] ) ( g_issue\[1\].valid QN ) + USE SIGNAL ;
    - issue_credit[1] ( PIN issue_credit[1] ) ( g_issue\[1\].credit D ) + USE SIGNAL ;
    - entries_1 ( g_issue\[1\].sram rd_out[0] ) ( g_issue\[1\].word D ) + USE SIGNAL ;
END NETS
END DESIGN
