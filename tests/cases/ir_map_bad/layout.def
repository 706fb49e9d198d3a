VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pacer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 280260 186840 ) ;
COMPONENTS 30 ;
    - u_lane_0.u_bucket_table.u_macro fakeregfile_128x64 + FIXED ( 114096 147696 ) N ;
    - u_lane_0.u_descriptor_0.u_macro fakeram_256x128 + FIXED ( 144480 101760 ) N ;
    - u_lane_0.u_descriptor_1.u_macro fakeram_256x128 + FIXED ( 161200 101760 ) FN ;
    - u_lane_0.u_flow_state_0.u_macro fakeram_256x64 + FIXED ( 46800 143760 ) N ;
    - u_lane_0.u_flow_state_1.u_macro fakeram_256x64 + FIXED ( 63520 143760 ) FN ;
    - u_lane_1.u_bucket_table.u_macro fakeregfile_128x64 + FIXED ( 114096 105216 ) N ;
    - u_lane_1.u_descriptor_0.u_macro fakeram_256x128 + FIXED ( 208368 101760 ) N ;
    - u_lane_1.u_descriptor_1.u_macro fakeram_256x128 + FIXED ( 225088 101760 ) FN ;
    - u_lane_1.u_flow_state_0.u_macro fakeram_256x64 + FIXED ( 46800 101280 ) N ;
    - u_lane_1.u_flow_state_1.u_macro fakeram_256x64 + FIXED ( 63520 101280 ) FN ;
    - u_lane_2.u_bucket_table.u_macro fakeregfile_128x64 + FIXED ( 114096 62736 ) N ;
    - u_lane_2.u_descriptor_0.u_macro fakeram_256x128 + FIXED ( 144480 17280 ) N ;
    - u_lane_2.u_descriptor_1.u_macro fakeram_256x128 + FIXED ( 161200 17280 ) FN ;
    - u_lane_2.u_flow_state_0.u_macro fakeram_256x64 + FIXED ( 46800 58800 ) N ;
    - u_lane_2.u_flow_state_1.u_macro fakeram_256x64 + FIXED ( 63520 58800 ) FN ;
    - u_lane_3.u_bucket_table.u_macro fakeregfile_128x64 + FIXED ( 114096 20256 ) N ;
    - u_lane_3.u_descriptor_0.u_macro fakeram_256x128 + FIXED ( 208368 17280 ) N ;
    - u_lane_3.u_descriptor_1.u_macro fakeram_256x128 + FIXED ( 225088 17280 ) FN ;
    - u_lane_3.u_flow_state_0.u_macro fakeram_256x64 + FIXED ( 46800 16320 ) N ;
    - u_lane_3.u_flow_state_1.u_macro fakeram_256x64 + FIXED ( 63520 16320 ) FN ;
    - clkbuf_leaf_0_clk BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 82350 130140 ) N ;
    - clkbuf_leaf_100_clk BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 249588 132030 ) FS ;
    - clkbuf_leaf_101_clk BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 249048 131490 ) FS ;
    - clkbuf_leaf_102_clk BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 252072 172260 ) N ;
    - clkbuf_leaf_103_clk BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 243000 8640 ) N ;
    - clkbuf_leaf_104_clk BUFx16f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 248724 15390 ) FS ;
    - clockgate$_1 ICGx2_ASAP7_75t_L + PLACED ( 65232 13230 ) FS ;
    - clockgate$_10 ICGx3_ASAP7_75t_SL + PLACED ( 134190 18360 ) N ;
    - clockgate$_100 ICGx4_ASAP7_75t_SL + PLACED ( 108486 154980 ) N ;
    - clockgate$_1000 ICGx4_ASAP7_75t_L + PLACED ( 11178 126630 ) FS ;
END COMPONENTS
END DESIGN
