VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fma_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 199712 58032 ) ;
ROW row_0 asap7sc7p5t 540 0 N DO 3678 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_lane0 fma_lane + FIXED ( 5184 38016 ) N ;
- u_lane1 fma_lane + FIXED ( 29376 38016 ) N ;
- u_lane2 fma_lane + FIXED ( 53568 38016 ) N ;
- u_lane3 fma_lane + FIXED ( 77760 38016 ) W ;
- u_lane4 fma_lane + FIXED ( 101952 38016 ) N ;
- u_lane5 fma_lane + FIXED ( 126144 38016 ) N ;
- u_lane6 fma_lane + FIXED ( 150336 38016 ) N ;
- u_lane7 fma_lane + FIXED ( 174528 38016 ) N ;
- u_ram0 fakeregfile_64x64 + FIXED ( 15184 0 ) N ;
- u_ram1 fakeregfile_64x64 + FIXED ( 39376 0 ) FN ;
- u_ram2 fakeregfile_64x64 + FIXED ( 63568 0 ) N ;
- u_ram3 fakeregfile_64x64 + FIXED ( 87760 0 ) N ;
- u_ram4 fakeregfile_64x64 + FIXED ( 111952 0 ) N ;
- u_ram5 fakeregfile_64x64 + FIXED ( 136144 0 ) FS ;
- u_ram6 fakeregfile_64x64 + FIXED ( 160336 0 ) N ;
- u_ram7 fakeregfile_64x64 + FIXED ( 184528 0 ) N ;
- stray BUFx2_ASAP7_75t_R + PLACED ( 50000 45090 ) N ;
END COMPONENTS
PINS 5 ;
- fill_in_data[0] + NET fill_in_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + PLACED ( 35 48096 ) N ;
- fill_out_data[0] + NET fill_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + PLACED ( 199677 48032 ) N ;
- ldw_valid + NET ldw_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -35 ) ( 12 35 ) + PLACED ( 150012 35 ) N ;
- iss_src_a[0] + NET iss_src_a[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -35 ) ( 12 35 ) + PLACED ( 80028 35 ) N ;
- res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -35 ) ( 12 35 ) + PLACED ( 8028 35 ) N ;
END PINS
NETS 5 ;
- fill_in_data[0] ( PIN fill_in_data[0] ) ( u_lane0 fill_in_data[0] ) ;
- fill_out_data[0] ( PIN fill_out_data[0] ) ( u_lane7 fill_out_data[0] ) ;
- ldw_valid ( PIN ldw_valid ) ;
- iss_src_a[0] ( PIN iss_src_a[0] ) ( u_lane0 in_a[0] ) ;
- res_data[0] ( PIN res_data[0] ) ;
END NETS
END DESIGN
