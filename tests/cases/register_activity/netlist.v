module register_case (clk,
    enable,
    data,
    out);
 input clk;
 input enable;
 input data;
 output out;

 wire gated;
 wire held;
 wire \u_config/value[0] ;

 ICGx2_ASAP7_75t_L \u_config/u_gate/u_icg  (.ENA(enable),
    .GCLK(gated),
    .SE(1'b0),
    .CLK(clk));
 SDFHx1_ASAP7_75t_L \u_config/value[0]$_DFFE_PP_  (.CLK(gated),
    .QN(held),
    .D(data),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_drain/flag$_DFF_P_  (.CLK(clk),
    .QN(out),
    .D(held),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_drain/idle$_DFF_P_  (.CLK(clk),
    .QN(),
    .D(1'b0),
    .SE(1'b0),
    .SI(1'b0));
endmodule
