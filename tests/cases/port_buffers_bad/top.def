# written by make_case.py
VERSION 5.8 ;
DESIGN lsc_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 9 ;
    - u_port0 lsc_port + FIXED ( 0 2970 ) N ;
    - u_port1 lsc_port + FIXED ( 68000 2970 ) N ;
    - u_port2 lsc_port + FIXED ( 136000 2970 ) N ;
    - u_port3 lsc_port + FIXED ( 204000 2970 ) N ;
    - u_port4 lsc_port + FIXED ( 272000 2970 ) N ;
    - u_port5 lsc_port + FIXED ( 340000 2970 ) N ;
    - u_port6 lsc_port + FIXED ( 408000 2970 ) N ;
    - u_port7 lsc_port + FIXED ( 476000 2970 ) N ;
    - extra_load BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 168 ;
    - rx0_data[0] ( PIN rx0_data[0] ) ( u_port0 rx_data[0] ) + USE SIGNAL ;
    - rx0_data[1] ( PIN rx0_data[1] ) ( u_port0 rx_data[1] ) + USE SIGNAL ;
    - rx0_data[2] ( PIN rx0_data[2] ) ( u_port0 rx_data[2] ) + USE SIGNAL ;
    - rx0_data[3] ( PIN rx0_data[3] ) ( u_port0 rx_data[3] ) + USE SIGNAL ;
    - rx0_data[4] ( PIN rx0_data[4] ) ( u_port0 rx_data[4] ) + USE SIGNAL ;
    - rx0_data[5] ( PIN rx0_data[5] ) ( u_port0 rx_data[5] ) + USE SIGNAL ;
    - rx0_data[6] ( PIN rx0_data[6] ) ( u_port0 rx_data[6] ) + USE SIGNAL ;
    - rx0_data[7] ( PIN rx0_data[7] ) ( u_port0 rx_data[7] ) + USE SIGNAL ;
    - rx0_data[8] ( PIN rx0_data[8] ) ( u_port0 rx_data[8] ) + USE SIGNAL ;
    - rx0_data[9] ( PIN rx0_data[9] ) ( u_port0 rx_data[9] ) + USE SIGNAL ;
    - rx0_data[10] ( PIN rx0_data[10] ) ( u_port0 rx_data[10] ) + USE SIGNAL ;
    - rx0_data[11] ( PIN rx0_data[11] ) ( u_port0 rx_data[11] ) + USE SIGNAL ;
    - rx0_data[12] ( PIN rx0_data[12] ) ( u_port0 rx_data[12] ) + USE SIGNAL ;
    - rx0_data[13] ( PIN rx0_data[13] ) ( u_port0 rx_data[13] ) + USE SIGNAL ;
    - rx0_data[14] ( PIN rx0_data[14] ) ( u_port0 rx_data[14] ) + USE SIGNAL ;
    - rx0_data[15] ( PIN rx0_data[15] ) ( u_port0 rx_data[15] ) + USE SIGNAL ;
    - rx0_data[16] ( PIN rx0_data[16] ) ( u_port0 rx_data[16] ) + USE SIGNAL ;
    - rx0_data[17] ( PIN rx0_data[17] ) ( u_port0 rx_data[17] ) + USE SIGNAL ;
    - rx0_data[18] ( PIN rx0_data[18] ) ( u_port0 rx_data[18] ) + USE SIGNAL ;
    - rx0_data[19] ( PIN rx0_data[19] ) ( u_port0 rx_data[19] ) + USE SIGNAL ;
    - rx0_clk ( PIN rx0_clk ) ( u_port0 rx_clk ) + USE SIGNAL ;
    - rx1_data[0] ( PIN rx1_data[0] ) ( u_port1 rx_data[0] ) + USE SIGNAL ;
    - rx1_data[1] ( PIN rx1_data[1] ) ( u_port1 rx_data[1] ) + USE SIGNAL ;
    - rx1_data[2] ( PIN rx1_data[2] ) ( u_port1 rx_data[2] ) + USE SIGNAL ;
    - rx1_data[3] ( PIN rx1_data[3] ) ( u_port1 rx_data[3] ) + USE SIGNAL ;
    - rx1_data[4] ( PIN rx1_data[4] ) ( u_port1 rx_data[4] ) + USE SIGNAL ;
    - rx1_data[5] ( PIN rx1_data[5] ) ( u_port1 rx_data[5] ) + USE SIGNAL ;
    - rx1_data[6] ( PIN rx1_data[6] ) ( u_port1 rx_data[6] ) + USE SIGNAL ;
    - rx1_data[7] ( PIN rx1_data[7] ) ( u_port1 rx_data[7] ) + USE SIGNAL ;
    - rx1_data[8] ( PIN rx1_data[8] ) ( u_port1 rx_data[8] ) + USE SIGNAL ;
    - rx1_data[9] ( PIN rx1_data[9] ) ( u_port1 rx_data[9] ) + USE SIGNAL ;
    - rx1_data[10] ( PIN rx1_data[10] ) ( u_port1 rx_data[10] ) + USE SIGNAL ;
    - rx1_data[11] ( PIN rx1_data[11] ) ( u_port1 rx_data[11] ) + USE SIGNAL ;
    - rx1_data[12] ( PIN rx1_data[12] ) ( u_port1 rx_data[12] ) + USE SIGNAL ;
    - rx1_data[13] ( PIN rx1_data[13] ) ( u_port1 rx_data[13] ) + USE SIGNAL ;
    - rx1_data[14] ( PIN rx1_data[14] ) ( u_port1 rx_data[14] ) + USE SIGNAL ;
    - rx1_data[15] ( PIN rx1_data[15] ) ( u_port1 rx_data[15] ) + USE SIGNAL ;
    - rx1_data[16] ( PIN rx1_data[16] ) ( u_port1 rx_data[16] ) + USE SIGNAL ;
    - rx1_data[17] ( PIN rx1_data[17] ) ( u_port1 rx_data[17] ) + USE SIGNAL ;
    - rx1_data[18] ( PIN rx1_data[18] ) ( u_port1 rx_data[18] ) + USE SIGNAL ;
    - rx1_data[19] ( PIN rx1_data[19] ) ( u_port1 rx_data[19] ) + USE SIGNAL ;
    - rx1_clk ( PIN rx1_clk ) ( u_port1 rx_clk ) + USE SIGNAL ;
    - rx2_data[0] ( PIN rx2_data[0] ) ( u_port2 rx_data[0] ) + USE SIGNAL ;
    - rx2_data[1] ( PIN rx2_data[1] ) ( u_port2 rx_data[1] ) + USE SIGNAL ;
    - rx2_data[2] ( PIN rx2_data[2] ) ( u_port2 rx_data[2] ) + USE SIGNAL ;
    - rx2_data[3] ( PIN rx2_data[3] ) ( u_port2 rx_data[3] ) + USE SIGNAL ;
    - rx2_data[4] ( PIN rx2_data[4] ) ( u_port2 rx_data[4] ) + USE SIGNAL ;
    - rx2_data[5] ( PIN rx2_data[5] ) ( u_port2 rx_data[5] ) + USE SIGNAL ;
    - rx2_data[6] ( PIN rx2_data[6] ) ( u_port2 rx_data[6] ) + USE SIGNAL ;
    - rx2_data[7] ( PIN rx2_data[7] ) ( u_port2 rx_data[7] ) + USE SIGNAL ;
    - rx2_data[8] ( PIN rx2_data[8] ) ( u_port2 rx_data[8] ) + USE SIGNAL ;
    - rx2_data[9] ( PIN rx2_data[9] ) ( u_port2 rx_data[9] ) + USE SIGNAL ;
    - rx2_data[10] ( PIN rx2_data[10] ) ( u_port2 rx_data[10] ) + USE SIGNAL ;
    - rx2_data[11] ( PIN rx2_data[11] ) ( u_port2 rx_data[11] ) + USE SIGNAL ;
    - rx2_data[12] ( PIN rx2_data[12] ) ( u_port2 rx_data[12] ) + USE SIGNAL ;
    - rx2_data[13] ( PIN rx2_data[13] ) ( u_port2 rx_data[13] ) + USE SIGNAL ;
    - rx2_data[14] ( PIN rx2_data[14] ) ( u_port2 rx_data[14] ) + USE SIGNAL ;
    - rx2_data[15] ( PIN rx2_data[15] ) ( u_port2 rx_data[15] ) + USE SIGNAL ;
    - rx2_data[16] ( PIN rx2_data[16] ) ( u_port2 rx_data[16] ) + USE SIGNAL ;
    - rx2_data[17] ( PIN rx2_data[17] ) ( u_port2 rx_data[17] ) + USE SIGNAL ;
    - rx2_data[18] ( PIN rx2_data[18] ) ( u_port2 rx_data[18] ) + USE SIGNAL ;
    - rx2_data[19] ( PIN rx2_data[19] ) ( u_port2 rx_data[19] ) + USE SIGNAL ;
    - rx2_clk ( PIN rx2_clk ) ( u_port2 rx_clk ) + USE SIGNAL ;
    - rx3_data[0] ( PIN rx3_data[0] ) ( u_port3 rx_data[0] ) + USE SIGNAL ;
    - rx3_data[1] ( PIN rx3_data[1] ) ( u_port3 rx_data[1] ) + USE SIGNAL ;
    - rx3_data[2] ( PIN rx3_data[2] ) ( u_port3 rx_data[2] ) + USE SIGNAL ;
    - rx3_data[3] ( PIN rx3_data[3] ) ( u_port3 rx_data[3] ) + USE SIGNAL ;
    - rx3_data[4] ( PIN rx3_data[4] ) ( u_port3 rx_data[4] ) + USE SIGNAL ;
    - rx3_data[5] ( PIN rx3_data[5] ) ( u_port3 rx_data[5] ) + USE SIGNAL ;
    - rx3_data[6] ( PIN rx3_data[6] ) ( u_port3 rx_data[6] ) + USE SIGNAL ;
    - rx3_data[7] ( PIN rx3_data[7] ) ( u_port3 rx_data[7] ) ( extra_load A ) + USE SIGNAL ;
    - rx3_data[8] ( PIN rx3_data[8] ) ( u_port3 rx_data[8] ) + USE SIGNAL ;
    - rx3_data[9] ( PIN rx3_data[9] ) ( u_port3 rx_data[9] ) + USE SIGNAL ;
    - rx3_data[10] ( PIN rx3_data[10] ) ( u_port3 rx_data[10] ) + USE SIGNAL ;
    - rx3_data[11] ( PIN rx3_data[11] ) ( u_port3 rx_data[11] ) + USE SIGNAL ;
    - rx3_data[12] ( PIN rx3_data[12] ) ( u_port3 rx_data[12] ) + USE SIGNAL ;
    - rx3_data[13] ( PIN rx3_data[13] ) ( u_port3 rx_data[13] ) + USE SIGNAL ;
    - rx3_data[14] ( PIN rx3_data[14] ) ( u_port3 rx_data[14] ) + USE SIGNAL ;
    - rx3_data[15] ( PIN rx3_data[15] ) ( u_port3 rx_data[15] ) + USE SIGNAL ;
    - rx3_data[16] ( PIN rx3_data[16] ) ( u_port3 rx_data[16] ) + USE SIGNAL ;
    - rx3_data[17] ( PIN rx3_data[17] ) ( u_port3 rx_data[17] ) + USE SIGNAL ;
    - rx3_data[18] ( PIN rx3_data[18] ) ( u_port3 rx_data[18] ) + USE SIGNAL ;
    - rx3_data[19] ( PIN rx3_data[19] ) ( u_port3 rx_data[19] ) + USE SIGNAL ;
    - rx3_clk ( PIN rx3_clk ) ( u_port3 rx_clk ) + USE SIGNAL ;
    - rx4_data[0] ( PIN rx4_data[0] ) ( u_port4 rx_data[0] ) + USE SIGNAL ;
    - rx4_data[1] ( PIN rx4_data[1] ) ( u_port4 rx_data[1] ) + USE SIGNAL ;
    - rx4_data[2] ( PIN rx4_data[2] ) ( u_port4 rx_data[2] ) + USE SIGNAL ;
    - rx4_data[3] ( PIN rx4_data[3] ) ( u_port4 rx_data[3] ) + USE SIGNAL ;
    - rx4_data[4] ( PIN rx4_data[4] ) ( u_port4 rx_data[4] ) + USE SIGNAL ;
    - rx4_data[5] ( PIN rx4_data[5] ) ( u_port4 rx_data[5] ) + USE SIGNAL ;
    - rx4_data[6] ( PIN rx4_data[6] ) ( u_port4 rx_data[6] ) + USE SIGNAL ;
    - rx4_data[7] ( PIN rx4_data[7] ) ( u_port4 rx_data[7] ) + USE SIGNAL ;
    - rx4_data[8] ( PIN rx4_data[8] ) ( u_port4 rx_data[8] ) + USE SIGNAL ;
    - rx4_data[9] ( PIN rx4_data[9] ) ( u_port4 rx_data[9] ) + USE SIGNAL ;
    - rx4_data[10] ( PIN rx4_data[10] ) ( u_port4 rx_data[10] ) + USE SIGNAL ;
    - rx4_data[11] ( PIN rx4_data[11] ) ( u_port4 rx_data[11] ) + USE SIGNAL ;
    - rx4_data[12] ( PIN rx4_data[12] ) ( u_port4 rx_data[12] ) + USE SIGNAL ;
    - rx4_data[13] ( PIN rx4_data[13] ) ( u_port4 rx_data[13] ) + USE SIGNAL ;
    - rx4_data[14] ( PIN rx4_data[14] ) ( u_port4 rx_data[14] ) + USE SIGNAL ;
    - rx4_data[15] ( PIN rx4_data[15] ) ( u_port4 rx_data[15] ) + USE SIGNAL ;
    - rx4_data[16] ( PIN rx4_data[16] ) ( u_port4 rx_data[16] ) + USE SIGNAL ;
    - rx4_data[17] ( PIN rx4_data[17] ) ( u_port4 rx_data[17] ) + USE SIGNAL ;
    - rx4_data[18] ( PIN rx4_data[18] ) ( u_port4 rx_data[18] ) + USE SIGNAL ;
    - rx4_data[19] ( PIN rx4_data[19] ) ( u_port4 rx_data[19] ) + USE SIGNAL ;
    - rx4_clk ( PIN rx4_clk ) ( u_port4 rx_clk ) + USE SIGNAL ;
    - rx5_data[0] ( PIN rx5_data[0] ) ( u_port5 rx_data[0] ) + USE SIGNAL ;
    - rx5_data[1] ( PIN rx5_data[1] ) ( u_port5 rx_data[1] ) + USE SIGNAL ;
    - rx5_data[2] ( PIN rx5_data[2] ) ( u_port5 rx_data[2] ) + USE SIGNAL ;
    - rx5_data[3] ( PIN rx5_data[3] ) ( u_port5 rx_data[3] ) + USE SIGNAL ;
    - rx5_data[4] ( PIN rx5_data[4] ) ( u_port5 rx_data[4] ) + USE SIGNAL ;
    - rx5_data[5] ( PIN rx5_data[5] ) ( u_port5 rx_data[5] ) + USE SIGNAL ;
    - rx5_data[6] ( PIN rx5_data[6] ) ( u_port5 rx_data[6] ) + USE SIGNAL ;
    - rx5_data[7] ( PIN rx5_data[7] ) ( u_port5 rx_data[7] ) + USE SIGNAL ;
    - rx5_data[8] ( PIN rx5_data[8] ) ( u_port5 rx_data[8] ) + USE SIGNAL ;
    - rx5_data[9] ( PIN rx5_data[9] ) ( u_port5 rx_data[9] ) + USE SIGNAL ;
    - rx5_data[10] ( PIN rx5_data[10] ) ( u_port5 rx_data[10] ) + USE SIGNAL ;
    - rx5_data[11] ( PIN rx5_data[11] ) ( u_port5 rx_data[11] ) + USE SIGNAL ;
    - rx5_data[12] ( PIN rx5_data[12] ) ( u_port5 rx_data[12] ) + USE SIGNAL ;
    - rx5_data[13] ( PIN rx5_data[13] ) ( u_port5 rx_data[13] ) + USE SIGNAL ;
    - rx5_data[14] ( PIN rx5_data[14] ) ( u_port5 rx_data[14] ) + USE SIGNAL ;
    - rx5_data[15] ( PIN rx5_data[15] ) ( u_port5 rx_data[15] ) + USE SIGNAL ;
    - rx5_data[16] ( PIN rx5_data[16] ) ( u_port5 rx_data[16] ) + USE SIGNAL ;
    - rx5_data[17] ( PIN rx5_data[17] ) ( u_port5 rx_data[17] ) + USE SIGNAL ;
    - rx5_data[18] ( PIN rx5_data[18] ) ( u_port5 rx_data[18] ) + USE SIGNAL ;
    - rx5_data[19] ( PIN rx5_data[19] ) ( u_port5 rx_data[19] ) + USE SIGNAL ;
    - rx5_clk ( PIN rx5_clk ) ( u_port5 rx_clk ) + USE SIGNAL ;
    - rx6_data[0] ( PIN rx6_data[0] ) ( u_port6 rx_data[0] ) + USE SIGNAL ;
    - rx6_data[1] ( PIN rx6_data[1] ) ( u_port6 rx_data[1] ) + USE SIGNAL ;
    - rx6_data[2] ( PIN rx6_data[2] ) ( u_port6 rx_data[2] ) + USE SIGNAL ;
    - rx6_data[3] ( PIN rx6_data[3] ) ( u_port6 rx_data[3] ) + USE SIGNAL ;
    - rx6_data[4] ( PIN rx6_data[4] ) ( u_port6 rx_data[4] ) + USE SIGNAL ;
    - rx6_data[5] ( PIN rx6_data[5] ) ( u_port6 rx_data[5] ) + USE SIGNAL ;
    - rx6_data[6] ( PIN rx6_data[6] ) ( u_port6 rx_data[6] ) + USE SIGNAL ;
    - rx6_data[7] ( PIN rx6_data[7] ) ( u_port6 rx_data[7] ) + USE SIGNAL ;
    - rx6_data[8] ( PIN rx6_data[8] ) ( u_port6 rx_data[8] ) + USE SIGNAL ;
    - rx6_data[9] ( PIN rx6_data[9] ) ( u_port6 rx_data[9] ) + USE SIGNAL ;
    - rx6_data[10] ( PIN rx6_data[10] ) ( u_port6 rx_data[10] ) + USE SIGNAL ;
    - rx6_data[11] ( PIN rx6_data[11] ) ( u_port6 rx_data[11] ) + USE SIGNAL ;
    - rx6_data[12] ( PIN rx6_data[12] ) ( u_port6 rx_data[12] ) + USE SIGNAL ;
    - rx6_data[13] ( PIN rx6_data[13] ) ( u_port6 rx_data[13] ) + USE SIGNAL ;
    - rx6_data[14] ( PIN rx6_data[14] ) ( u_port6 rx_data[14] ) + USE SIGNAL ;
    - rx6_data[15] ( PIN rx6_data[15] ) ( u_port6 rx_data[15] ) + USE SIGNAL ;
    - rx6_data[16] ( PIN rx6_data[16] ) ( u_port6 rx_data[16] ) + USE SIGNAL ;
    - rx6_data[17] ( PIN rx6_data[17] ) ( u_port6 rx_data[17] ) + USE SIGNAL ;
    - rx6_data[18] ( PIN rx6_data[18] ) ( u_port6 rx_data[18] ) + USE SIGNAL ;
    - rx6_data[19] ( PIN rx6_data[19] ) ( u_port6 rx_data[19] ) + USE SIGNAL ;
    - rx6_clk ( PIN rx6_clk ) ( u_port6 rx_clk ) + USE SIGNAL ;
    - rx7_data[0] ( PIN rx7_data[0] ) ( u_port7 rx_data[0] ) + USE SIGNAL ;
    - rx7_data[1] ( PIN rx7_data[1] ) ( u_port7 rx_data[1] ) + USE SIGNAL ;
    - rx7_data[2] ( PIN rx7_data[2] ) ( u_port7 rx_data[2] ) + USE SIGNAL ;
    - rx7_data[3] ( PIN rx7_data[3] ) ( u_port7 rx_data[3] ) + USE SIGNAL ;
    - rx7_data[4] ( PIN rx7_data[4] ) ( u_port7 rx_data[4] ) + USE SIGNAL ;
    - rx7_data[5] ( PIN rx7_data[5] ) ( u_port7 rx_data[5] ) + USE SIGNAL ;
    - rx7_data[6] ( PIN rx7_data[6] ) ( u_port7 rx_data[6] ) + USE SIGNAL ;
    - rx7_data[7] ( PIN rx7_data[7] ) ( u_port7 rx_data[7] ) + USE SIGNAL ;
    - rx7_data[8] ( PIN rx7_data[8] ) ( u_port7 rx_data[8] ) + USE SIGNAL ;
    - rx7_data[9] ( PIN rx7_data[9] ) ( u_port7 rx_data[9] ) + USE SIGNAL ;
    - rx7_data[10] ( PIN rx7_data[10] ) ( u_port7 rx_data[10] ) + USE SIGNAL ;
    - rx7_data[11] ( PIN rx7_data[11] ) ( u_port7 rx_data[11] ) + USE SIGNAL ;
    - rx7_data[12] ( PIN rx7_data[12] ) ( u_port7 rx_data[12] ) + USE SIGNAL ;
    - rx7_data[13] ( PIN rx7_data[13] ) ( u_port7 rx_data[13] ) + USE SIGNAL ;
    - rx7_data[14] ( PIN rx7_data[14] ) ( u_port7 rx_data[14] ) + USE SIGNAL ;
    - rx7_data[15] ( PIN rx7_data[15] ) ( u_port7 rx_data[15] ) + USE SIGNAL ;
    - rx7_data[16] ( PIN rx7_data[16] ) ( u_port7 rx_data[16] ) + USE SIGNAL ;
    - rx7_data[17] ( PIN rx7_data[17] ) ( u_port7 rx_data[17] ) + USE SIGNAL ;
    - rx7_data[18] ( PIN rx7_data[18] ) ( u_port7 rx_data[18] ) + USE SIGNAL ;
    - rx7_data[19] ( PIN rx7_data[19] ) ( u_port7 rx_data[19] ) + USE SIGNAL ;
    - rx7_clk ( PIN rx7_clk ) ( u_port7 rx_clk ) + USE SIGNAL ;
END NETS
END DESIGN
