VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fma_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 20016 ) ( 20000 20016 ) ( 20000 4000 ) ( 16000 4000 ) ( 16000 0 ) ;
ROW row_0 asap7sc7p5t 540 540 FS DO 350 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 312 STEP 64 LAYER M6 ;
TRACKS X 12 DO 416 STEP 48 LAYER M6 ;
PINS 2 ;
- fill_in_data[0] + NET fill_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + PLACED ( 35 10016 ) N ;
- fill_out_data[0] + NET fill_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + PLACED ( 19965 10080 ) N ;
END PINS
NETS 2 ;
- fill_in_data[0] ( PIN fill_in_data[0] ) ;
- fill_out_data[0] ( PIN fill_out_data[0] ) ;
END NETS
END DESIGN
