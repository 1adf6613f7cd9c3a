// Two short scan chains

module small (scan_in, scan_out, scan_en, clk, d);
 input [1:0] scan_in;
 output [1:0] scan_out;
 input scan_en;
 input clk;
 input d;

 wire buffered;
 wire first_q;
 wire inverted;
 wire \second.q ;
 wire third_q;

 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]),
    .Y(buffered));
 SDFHx1_ASAP7_75t_R \chain0.first  (.CLK(clk),
    .QN(first_q),
    .D(d),
    .SE(scan_en),
    .SI(buffered));
 INVx1_ASAP7_75t_SL hold_inverter (.A(first_q),
    .Y(inverted));
 AND2x2_ASAP7_75t_R logic_load (.A(first_q),
    .B(d),
    .Y());
 SDFHx1_ASAP7_75t_L \chain0.second  (.CLK(clk),
    .QN(\second.q ),
    .D(first_q),
    .SE(scan_en),
    .SI(inverted));
 SDFHx2_ASAP7_75t_R \chain1.only  (.CLK(clk),
    .QN(third_q),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]));
 assign scan_out[0] = \second.q ;
 assign scan_out[1] = third_q;
endmodule
