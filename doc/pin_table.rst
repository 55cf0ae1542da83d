scripts/pin_table.py wrote this table from the final DEF of run T28.

The DEF is ``build/lsc_top/final.def`` (sha256 50b3568cec96), on a die of
658.800 x 299.700 um. Pins run west to east on the south and north edges and
south to north on the west and east edges. A bus gives the place of its
lowest bit first, each place being the centre of the pin's shape. The supply
pins (VDD, VSS) are not listed.

.. table:: South edge, west to east, 764 pins

   ===================  =========  =====  ==================  ==============
   Pins                 Direction  Layer  x (um)              Pitch (um)
   ===================  =========  =====  ==================  ==============
   rx0_data[9:0]        in         M5     21.708 to 30.348    0.960
   rx0_clk              in         M5     31.308
   rx0_data[19:10]      in         M5     32.268 to 40.908    0.960
   rx0_stop[8:0]        out        M5     41.868 to 49.548    0.960
   rx1_data[9:0]        in         M5     95.148 to 103.788   0.960
   rx1_clk              in         M5     104.748
   rx1_data[19:10]      in         M5     105.708 to 114.348  0.960
   rx1_stop[8:0]        out        M5     115.308 to 122.988  0.960
   rx2_data[9:0]        in         M5     168.588 to 177.228  0.960
   rx2_clk              in         M5     178.188
   rx2_data[19:10]      in         M5     179.148 to 187.788  0.960
   rx2_stop[8:0]        out        M5     188.748 to 196.428  0.960
   rx3_data[9:0]        in         M5     242.028 to 250.668  0.960
   rx3_clk              in         M5     251.628
   rx3_data[19:10]      in         M5     252.588 to 261.228  0.960
   rx3_stop[8:0]        out        M5     262.188 to 269.868  0.960
   s_axis_tdata[255:0]  in         M5     297.852 to 328.620  0.096 to 0.144
   s_axis_tdest[2:0]    in         M5     328.716 to 328.956  0.096 to 0.144
   s_axis_tvalid        in         M5     329.100
   s_axis_tready        out        M5     329.196
   clk_host             in         M5     329.340
   m_axis_tready        in         M5     329.484
   m_axis_tvalid        out        M5     329.580
   m_axis_tlast         out        M5     329.724
   m_axis_tdest[2:0]    out        M5     329.820 to 330.060  0.096 to 0.144
   m_axis_tdata[255:0]  out        M5     330.204 to 360.972  0.096 to 0.144
   rx4_data[9:0]        in         M5     388.908 to 397.548  0.960
   rx4_clk              in         M5     398.508
   rx4_data[19:10]      in         M5     399.468 to 408.108  0.960
   rx4_stop[8:0]        out        M5     409.068 to 416.748  0.960
   rx5_data[9:0]        in         M5     462.348 to 470.988  0.960
   rx5_clk              in         M5     471.948
   rx5_data[19:10]      in         M5     472.908 to 481.548  0.960
   rx5_stop[8:0]        out        M5     482.508 to 490.188  0.960
   rx6_data[9:0]        in         M5     535.788 to 544.428  0.960
   rx6_clk              in         M5     545.388
   rx6_data[19:10]      in         M5     546.348 to 554.988  0.960
   rx6_stop[8:0]        out        M5     555.948 to 563.628  0.960
   rx7_data[9:0]        in         M5     609.228 to 617.868  0.960
   rx7_clk              in         M5     618.828
   rx7_data[19:10]      in         M5     619.788 to 628.428  0.960
   rx7_stop[8:0]        out        M5     629.388 to 637.068  0.960
   ===================  =========  =====  ==================  ==============

.. table:: North edge, west to east, 141 pins

   ===================  =========  =====  ==================  ==========
   Pins                 Direction  Layer  x (um)              Pitch (um)
   ===================  =========  =====  ==================  ==========
   s_axil_awaddr[11:0]  in         M5     225.708 to 236.268  0.960
   s_axil_awvalid       in         M5     237.228
   s_axil_awready       out        M5     238.188
   s_axil_wdata[31:0]   in         M5     239.148 to 268.908  0.960
   s_axil_wstrb[3:0]    in         M5     269.868 to 272.748  0.960
   s_axil_wvalid        in         M5     273.708
   s_axil_wready        out        M5     274.668
   s_axil_bresp[1:0]    out        M5     275.628 to 276.588  0.960
   s_axil_bvalid        out        M5     277.548
   s_axil_bready        in         M5     278.508
   s_axil_araddr[11:0]  in         M5     279.468 to 290.028  0.960
   s_axil_arvalid       in         M5     290.988
   s_axil_arready       out        M5     291.948
   s_axil_rdata[31:0]   out        M5     292.908 to 322.668  0.960
   s_axil_rresp[1:0]    out        M5     323.628 to 324.588  0.960
   s_axil_rvalid        out        M5     325.548
   s_axil_rready        in         M5     326.508
   rst_csr_n            in         M5     327.468
   clk_csr              out        M5     328.428
   clk_core             in         M5     329.388
   rst_core_n           in         M5     330.348
   rst_host_n           in         M5     331.308
   scan_mode            in         M5     332.268
   scan_en              in         M5     333.228
   scan_in[13:0]        in         M5     334.188 to 346.668  0.960
   scan_out[13:0]       out        M5     347.628 to 360.108  0.960
   ===================  =========  =====  ==================  ==========
