// Small scan design for the undetectable-fault check, built from ASAP7 cells.
module unit (clk, se, si, i, k, so);
 input clk;
 input se;
 input si;
 input i;
 input k;
 output so;

 wire ki;

 AND2x2_ASAP7_75t_R u_and (.A(k), .B(i), .Y(ki));
 SDFHx1_ASAP7_75t_R r_u (.CLK(clk), .D(ki), .SE(se), .SI(si), .QN(so));
endmodule

module small (clk, rst_n, scan_en, a, b, c, en, scan_in, scan_out, y, z, w);
 input clk;
 input rst_n;
 input scan_en;
 input a;
 input b;
 input c;
 input en;
 input scan_in;
 output scan_out;
 output y;
 output z;
 output w;

 wire na, ab, nac, bc, f;
 wire one, zero, ta;
 wire mode_qn, mode, mb, om;
 wire gclk, en_n, gb, g_d;
 wire f_qn, t_qn, m_qn, g_qn, lockup_q, unit_0_so;
 wire path, p_qn;
 wire unknown_qn;
 wire s_qn, s_d, s_buffered, s_and, q_qn;

 INVx1_ASAP7_75t_R u_inv (.A(a), .Y(na));
 AND2x2_ASAP7_75t_R u_ab (.A(a), .B(b), .Y(ab));
 AND2x2_ASAP7_75t_R u_nac (.A(na), .B(c), .Y(nac));
 AND2x2_ASAP7_75t_L u_bc (.A(b), .B(c), .Y(bc));
 OR3x1_ASAP7_75t_R u_or (.A(ab), .B(nac), .C(bc), .Y(f));
 SDFHx1_ASAP7_75t_R r_f (.CLK(clk), .D(f), .SE(scan_en), .SI(scan_in), .QN(f_qn));

 TIEHIx1_ASAP7_75t_R u_tie (.H(one));
 TIELOx1_ASAP7_75t_R u_tie_low (.L(zero));
 AND2x2_ASAP7_75t_R u_tied (.A(one), .B(a), .Y(ta));
 SDFHx1_ASAP7_75t_R r_t (.CLK(clk), .D(ta), .SE(scan_en), .SI(f_qn), .QN(t_qn));

 DFFHQNx1_ASAP7_75t_R u_mode (.CLK(clk), .D(rst_n), .QN(mode_qn));
 INVx1_ASAP7_75t_R u_mode_inv (.A(mode_qn), .Y(mode));
 AND2x2_ASAP7_75t_R u_masked (.A(mode), .B(b), .Y(mb));
 OR2x2_ASAP7_75t_R u_or_m (.A(mb), .B(c), .Y(om));
 SDFHx1_ASAP7_75t_R r_m (.CLK(clk), .D(om), .SE(scan_en), .SI(t_qn), .QN(m_qn));

 AND2x2_ASAP7_75t_R u_path (.A(t_qn), .B(b), .Y(path));
 SDFHx1_ASAP7_75t_R r_p (.CLK(clk), .D(path), .SE(scan_en), .SI(m_qn), .QN(p_qn));

 INVx1_ASAP7_75t_R u_hold_inv (.A(s_qn), .Y(s_d));
 SDFHx1_ASAP7_75t_R r_s (.CLK(clk), .D(s_d), .SE(scan_en), .SI(p_qn), .QN(s_qn));
 BUFx2_ASAP7_75t_R u_hold_buf (.A(s_qn), .Y(s_buffered));
 AND2x2_ASAP7_75t_R u_hold_and (.A(s_buffered), .B(b), .Y(s_and));
 SDFHx1_ASAP7_75t_R r_q (.CLK(clk), .D(s_and), .SE(scan_en), .SI(s_qn), .QN(q_qn));

 ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
 INVx1_ASAP7_75t_R u_en_inv (.A(en), .Y(en_n));
 AND2x2_ASAP7_75t_R u_g_and (.A(en_n), .B(b), .Y(gb));
 OR2x2_ASAP7_75t_R u_g_or (.A(gb), .B(c), .Y(g_d));
 SDFHx1_ASAP7_75t_R r_g (.CLK(gclk), .D(g_d), .SE(scan_en), .SI(q_qn), .QN(g_qn));

 DLLx1_ASAP7_75t_R u_lockup (.CLK(clk), .D(g_qn), .Q(lockup_q));
 unit u_unit_0 (.clk(clk), .se(scan_en), .si(lockup_q), .i(b), .k(zero), .so(unit_0_so));
 unit u_unit_1 (.clk(clk), .se(scan_en), .si(unit_0_so), .i(b), .k(a), .so(scan_out));

 BUFx2_ASAP7_75t_R u_out (.A(c), .Y(y));

 DFFHQNx1_ASAP7_75t_R u_unknown (.CLK(clk), .D(rst_n), .QN(unknown_qn));
 AND2x2_ASAP7_75t_R u_xand (.A(unknown_qn), .B(c), .Y(z));

 AO32x1_ASAP7_75t_R u_shared (.A1(b), .A2(c), .A3(c), .B1(a), .B2(en), .Y(w));
endmodule
