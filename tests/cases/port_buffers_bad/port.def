# written by make_case.py
VERSION 5.8 ;
DESIGN lsc_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65232 134460 ) ;
COMPONENTS 21 ;
    - capture_lane_buffer_0 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_1 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_2 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_3 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_4 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_5 INVx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_6 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_7 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_8 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_9 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_10 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_11 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_12 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_13 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_14 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_15 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_16 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_17 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_18 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_lane_buffer_19 BUFx6f_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - capture_root_buffer BUFx4_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 21 ;
    - rx_data[0] ( PIN rx_data[0] ) ( capture_lane_buffer_0 A ) + USE SIGNAL ;
    - rx_data[1] ( PIN rx_data[1] ) ( capture_lane_buffer_1 A ) + USE SIGNAL ;
    - rx_data[2] ( PIN rx_data[2] ) ( capture_lane_buffer_2 A ) + USE SIGNAL ;
    - rx_data[3] ( PIN rx_data[3] ) ( capture_lane_buffer_3 A ) + USE SIGNAL ;
    - rx_data[4] ( PIN rx_data[4] ) ( capture_lane_buffer_4 A ) + USE SIGNAL ;
    - rx_data[5] ( PIN rx_data[5] ) ( capture_lane_buffer_5 A ) + USE SIGNAL ;
    - rx_data[6] ( PIN rx_data[6] ) ( capture_lane_buffer_6 A ) + USE SIGNAL ;
    - rx_data[7] ( PIN rx_data[7] ) ( capture_lane_buffer_7 A ) + USE SIGNAL ;
    - rx_data[8] ( PIN rx_data[8] ) ( capture_lane_buffer_8 A ) + USE SIGNAL ;
    - rx_data[9] ( PIN rx_data[9] ) ( capture_lane_buffer_9 A ) + USE SIGNAL ;
    - rx_data[10] ( PIN rx_data[10] ) ( capture_lane_buffer_10 A ) + USE SIGNAL ;
    - rx_data[11] ( PIN rx_data[11] ) ( capture_lane_buffer_11 A ) + USE SIGNAL ;
    - rx_data[12] ( PIN rx_data[12] ) ( capture_lane_buffer_12 A ) + USE SIGNAL ;
    - rx_data[13] ( PIN rx_data[13] ) ( capture_lane_buffer_13 A ) + USE SIGNAL ;
    - rx_data[14] ( PIN rx_data[14] ) ( capture_lane_buffer_14 A ) + USE SIGNAL ;
    - rx_data[15] ( PIN rx_data[15] ) ( capture_lane_buffer_15 A ) + USE SIGNAL ;
    - rx_data[16] ( PIN rx_data[16] ) ( capture_lane_buffer_16 A ) + USE SIGNAL ;
    - rx_data[17] ( PIN rx_data[17] ) ( capture_lane_buffer_17 A ) + USE SIGNAL ;
    - rx_data[18] ( PIN rx_data[18] ) ( capture_lane_buffer_18 A ) + USE SIGNAL ;
    - rx_data[19] ( PIN rx_data[19] ) ( capture_lane_buffer_19 A ) + USE SIGNAL ;
    - rx_clk ( PIN rx_clk ) ( capture_root_buffer A ) + USE CLOCK ;
END NETS
END DESIGN
