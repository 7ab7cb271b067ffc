module memory (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire tie_low, ram_clk, read_bit, unused_1, unused_2, unused_3, unused_4, unused_5, unused_6, unused_7, unused_8, unused_9, unused_10, unused_11, unused_12, unused_13, unused_14, unused_15, unused_16, unused_17, unused_18, unused_19, unused_20, unused_21, unused_22, unused_23, unused_24, unused_25, unused_26, unused_27, unused_28, unused_29, unused_30, unused_31, gate0_n, gate1_n, gate2_n, gate3_n, enable0_n, enable1_n, enable2_n, enable3_n, write0_n, write1_n, write2_n, write3_n, address0_n, address1_n, address2_n, address3_n, data0_n, data1_n, data2_n, data3_n, capture_n, gate0_q, gate1_q, gate2_q, gate3_q, enable0_q, enable1_q, enable2_q, enable3_q, write0_q, write1_q, write2_q, write3_q, address0_q, address1_q, address2_q, address3_q, data0_q, data1_q, data2_q, data3_q, capture_q;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 ICGx1_ASAP7_75t_R ram_gate (.CLK(clk), .ENA(gate0_q), .SE(scan_en), .GCLK(ram_clk));
 fakeram7_256x32 u_ram (.clk(ram_clk), .ce_in(enable0_q), .we_in(write0_q),
  .addr_in({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, address0_q}),
  .wd_in({tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, tie_low, data0_q}),
  .rd_out({unused_31, unused_30, unused_29, unused_28, unused_27, unused_26, unused_25, unused_24, unused_23, unused_22, unused_21, unused_20, unused_19, unused_18, unused_17, unused_16, unused_15, unused_14, unused_13, unused_12, unused_11, unused_10, unused_9, unused_8, unused_7, unused_6, unused_5, unused_4, unused_3, unused_2, unused_1, read_bit}));
 SDFHx1_ASAP7_75t_R gate0 (.CLK(clk), .D(gate1_q), .SE(scan_en), .SI(scan_in[0]), .QN(gate0_n));
 INVx1_ASAP7_75t_R gate0_invert (.A(gate0_n), .Y(gate0_q));
 SDFHx1_ASAP7_75t_R gate1 (.CLK(clk), .D(gate2_q), .SE(scan_en), .SI(gate0_q), .QN(gate1_n));
 INVx1_ASAP7_75t_R gate1_invert (.A(gate1_n), .Y(gate1_q));
 SDFHx1_ASAP7_75t_R gate2 (.CLK(clk), .D(gate3_q), .SE(scan_en), .SI(gate1_q), .QN(gate2_n));
 INVx1_ASAP7_75t_R gate2_invert (.A(gate2_n), .Y(gate2_q));
 SDFHx1_ASAP7_75t_R gate3 (.CLK(clk), .D(gate3_q), .SE(scan_en), .SI(gate2_q), .QN(gate3_n));
 INVx1_ASAP7_75t_R gate3_invert (.A(gate3_n), .Y(gate3_q));
 SDFHx1_ASAP7_75t_R enable0 (.CLK(clk), .D(enable1_q), .SE(scan_en), .SI(gate3_q), .QN(enable0_n));
 INVx1_ASAP7_75t_R enable0_invert (.A(enable0_n), .Y(enable0_q));
 SDFHx1_ASAP7_75t_R enable1 (.CLK(clk), .D(enable2_q), .SE(scan_en), .SI(enable0_q), .QN(enable1_n));
 INVx1_ASAP7_75t_R enable1_invert (.A(enable1_n), .Y(enable1_q));
 SDFHx1_ASAP7_75t_R enable2 (.CLK(clk), .D(enable3_q), .SE(scan_en), .SI(enable1_q), .QN(enable2_n));
 INVx1_ASAP7_75t_R enable2_invert (.A(enable2_n), .Y(enable2_q));
 SDFHx1_ASAP7_75t_R enable3 (.CLK(clk), .D(enable3_q), .SE(scan_en), .SI(enable2_q), .QN(enable3_n));
 INVx1_ASAP7_75t_R enable3_invert (.A(enable3_n), .Y(enable3_q));
 SDFHx1_ASAP7_75t_R write0 (.CLK(clk), .D(write1_q), .SE(scan_en), .SI(enable3_q), .QN(write0_n));
 INVx1_ASAP7_75t_R write0_invert (.A(write0_n), .Y(write0_q));
 SDFHx1_ASAP7_75t_R write1 (.CLK(clk), .D(write2_q), .SE(scan_en), .SI(write0_q), .QN(write1_n));
 INVx1_ASAP7_75t_R write1_invert (.A(write1_n), .Y(write1_q));
 SDFHx1_ASAP7_75t_R write2 (.CLK(clk), .D(write3_q), .SE(scan_en), .SI(write1_q), .QN(write2_n));
 INVx1_ASAP7_75t_R write2_invert (.A(write2_n), .Y(write2_q));
 SDFHx1_ASAP7_75t_R write3 (.CLK(clk), .D(write3_q), .SE(scan_en), .SI(write2_q), .QN(write3_n));
 INVx1_ASAP7_75t_R write3_invert (.A(write3_n), .Y(write3_q));
 SDFHx1_ASAP7_75t_R address0 (.CLK(clk), .D(address1_q), .SE(scan_en), .SI(write3_q), .QN(address0_n));
 INVx1_ASAP7_75t_R address0_invert (.A(address0_n), .Y(address0_q));
 SDFHx1_ASAP7_75t_R address1 (.CLK(clk), .D(address2_q), .SE(scan_en), .SI(address0_q), .QN(address1_n));
 INVx1_ASAP7_75t_R address1_invert (.A(address1_n), .Y(address1_q));
 SDFHx1_ASAP7_75t_R address2 (.CLK(clk), .D(address3_q), .SE(scan_en), .SI(address1_q), .QN(address2_n));
 INVx1_ASAP7_75t_R address2_invert (.A(address2_n), .Y(address2_q));
 SDFHx1_ASAP7_75t_R address3 (.CLK(clk), .D(address3_q), .SE(scan_en), .SI(address2_q), .QN(address3_n));
 INVx1_ASAP7_75t_R address3_invert (.A(address3_n), .Y(address3_q));
 SDFHx1_ASAP7_75t_R data0 (.CLK(clk), .D(data1_q), .SE(scan_en), .SI(address3_q), .QN(data0_n));
 INVx1_ASAP7_75t_R data0_invert (.A(data0_n), .Y(data0_q));
 SDFHx1_ASAP7_75t_R data1 (.CLK(clk), .D(data2_q), .SE(scan_en), .SI(data0_q), .QN(data1_n));
 INVx1_ASAP7_75t_R data1_invert (.A(data1_n), .Y(data1_q));
 SDFHx1_ASAP7_75t_R data2 (.CLK(clk), .D(data3_q), .SE(scan_en), .SI(data1_q), .QN(data2_n));
 INVx1_ASAP7_75t_R data2_invert (.A(data2_n), .Y(data2_q));
 SDFHx1_ASAP7_75t_R data3 (.CLK(clk), .D(data3_q), .SE(scan_en), .SI(data2_q), .QN(data3_n));
 INVx1_ASAP7_75t_R data3_invert (.A(data3_n), .Y(data3_q));
 SDFHx1_ASAP7_75t_R capture (.CLK(clk), .D(read_bit), .SE(scan_en), .SI(data3_q), .QN(capture_n));
 INVx1_ASAP7_75t_R capture_invert (.A(capture_n), .Y(capture_q));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(capture_q), .Y(scan_out[0]));
endmodule
