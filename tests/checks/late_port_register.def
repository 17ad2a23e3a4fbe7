# five flops on one clock, the port register behind eight extra buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN late_port_register ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 7560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 6480 3780 ) N ;
    - delay_0 BUFx2_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - delay_1 BUFx2_ASAP7_75t_R + PLACED ( 2808 1620 ) N ;
    - delay_2 BUFx2_ASAP7_75t_R + PLACED ( 3996 1620 ) N ;
    - delay_3 BUFx2_ASAP7_75t_R + PLACED ( 5184 1620 ) N ;
    - delay_4 BUFx2_ASAP7_75t_R + PLACED ( 6372 1620 ) N ;
    - delay_5 BUFx2_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
    - delay_6 BUFx2_ASAP7_75t_R + PLACED ( 8748 1620 ) N ;
    - delay_7 BUFx2_ASAP7_75t_R + PLACED ( 9936 1620 ) N ;
    - port_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 11340 1620 ) N ;
    - inner_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4320 ) N ;
    - inner_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 4320 ) N ;
    - inner_flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 4320 ) N ;
    - inner_flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 9180 4320 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 6480 0 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12760 3780 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 200 3780 ) N ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( clock_root A ) ;
    - clock ( clock_root Y ) ( delay_0 A ) ( inner_flop_0 CLK ) ( inner_flop_1 CLK ) ( inner_flop_2 CLK ) ( inner_flop_3 CLK ) ;
    - late_clock_0 ( delay_0 Y ) ( delay_1 A ) ;
    - late_clock_1 ( delay_1 Y ) ( delay_2 A ) ;
    - late_clock_2 ( delay_2 Y ) ( delay_3 A ) ;
    - late_clock_3 ( delay_3 Y ) ( delay_4 A ) ;
    - late_clock_4 ( delay_4 Y ) ( delay_5 A ) ;
    - late_clock_5 ( delay_5 Y ) ( delay_6 A ) ;
    - late_clock_6 ( delay_6 Y ) ( delay_7 A ) ;
    - late_clock ( delay_7 Y ) ( port_flop CLK ) ;
    - data_in ( PIN data_in ) ( port_flop D ) ;
    - captured ( port_flop QN ) ( inner_flop_0 D ) ;
    - stage_0 ( inner_flop_0 QN ) ( inner_flop_1 D ) ;
    - stage_1 ( inner_flop_1 QN ) ( inner_flop_2 D ) ;
    - stage_2 ( inner_flop_2 QN ) ( inner_flop_3 D ) ;
    - data_out ( inner_flop_3 QN ) ( PIN data_out ) ;
END NETS
END DESIGN
