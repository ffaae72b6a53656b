VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xch_link ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_framer.crc_next_0 XOR2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
- u_framer.crc_next_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
- u_framer.lane_mux_0 AO22x1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
- u_framer.lane_mux_1 AO22x1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_framer.lane_data_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
