module mcast_tile (clk,
    rst_n,
    scan_en);
 input clk;
 input rst_n;
 input scan_en;

 wire _0001_;
 DFFHQNx1_ASAP7_75t_R \ready$_SDFF_PP0_  (.CLK(clk),
    .D(_0001_),
