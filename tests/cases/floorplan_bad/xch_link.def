VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xch_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93000 93000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_framer.lane_data_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- u_framer.lane_data_1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- u_tx_fifo.write_ptr_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 6000 1350 ) N ;
END COMPONENTS
PINS 4 ;
- tx_lane_data[0] + NET tx_lane_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 0 ) N ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 40000 93000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 70000 0 ) N ;
END PINS
NETS 4 ;
- tx_lane_data[0] ( PIN tx_lane_data[0] ) ( u_framer.lane_data_0 QN ) ;
- core_clk ( PIN core_clk ) ( u_framer.lane_data_0 CLK ) ( u_framer.lane_data_1 CLK ) ( u_tx_fifo.write_ptr_0 CLK ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_framer.lane_data_0 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
