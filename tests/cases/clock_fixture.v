// Small netlist with balanced clock trees, for the clock, SLVT and utilization checks
module clock_fixture (clk_root, pclk, scan_clk, scan_mode, rst_n, data_in, data_out);
  input clk_root;
  input pclk;
  input scan_clk;
  input scan_mode;
  input rst_n;
  input data_in;
  output [3:0] data_out;

  wire scan_mode_n, root_mux, root_clk, half_clk, quarter_clk, apb_clk, gated_clk;
  wire root_pad_1, root_pad_2, root_pad_3, root_pad_4, half_mux, quarter_mux;
  wire armed_n, armed, half_n, half_d, half_div, quarter_n, quarter_t, quarter_d, quarter_div;
  wire scan_delay_1, scan_delay_2, scan_delay_3, scan_delay_4;
  wire p0, p1, r0, r1, r2, r3, r4, r5, r4_d, g0, g1, h0, h1, h2, h3, q0, q1, q2, q3;
  wire low, high, ram_out;
  wire [26:0] ram_spare;

  // clock generator on the clk_root port
  DFFHQNx1_ASAP7_75t_R \u_clock_reset.armed_reg (.CLK(clk_root), .D(rst_n), .QN(armed_n));
  INVx1_ASAP7_75t_R \u_clock_reset.armed_inv (.A(armed_n), .Y(armed));
  AND2x2_ASAP7_75t_R \u_clock_reset.half_and (.A(armed), .B(half_n), .Y(half_d));
  DFFHQNx1_ASAP7_75t_R \u_clock_reset.half_reg (.CLK(clk_root), .D(half_d), .QN(half_n));
  INVx1_ASAP7_75t_R \u_clock_reset.half_inv (.A(half_n), .Y(half_div));
  XOR2xp5_ASAP7_75t_R \u_clock_reset.quarter_xor (.A(quarter_n), .B(half_n), .Y(quarter_t));
  AND2x2_ASAP7_75t_R \u_clock_reset.quarter_and (.A(armed), .B(quarter_t), .Y(quarter_d));
  DFFHQNx1_ASAP7_75t_R \u_clock_reset.quarter_reg (.CLK(clk_root), .D(quarter_d), .QN(quarter_n));
  INVx1_ASAP7_75t_R \u_clock_reset.quarter_inv (.A(quarter_n), .Y(quarter_div));

  // scan clock muxes and the divider stand-in delay
  INVx1_ASAP7_75t_R \u_clock_reset.u_mux_root.u_select_inv (.A(scan_mode), .Y(scan_mode_n));
  AO22x2_ASAP7_75t_R \u_clock_reset.u_mux_root.u_cell (.A1(clk_root), .A2(scan_mode_n), .B1(scan_clk), .B2(scan_mode), .Y(root_mux));
  BUFx2_ASAP7_75t_R \u_clock_reset.u_scan_delay.g_stage[0].u_cell (.A(scan_clk), .Y(scan_delay_1));
  BUFx2_ASAP7_75t_R \u_clock_reset.u_scan_delay.g_stage[1].u_cell (.A(scan_delay_1), .Y(scan_delay_2));
  BUFx2_ASAP7_75t_R \u_clock_reset.u_scan_delay.g_stage[2].u_cell (.A(scan_delay_2), .Y(scan_delay_3));
  BUFx2_ASAP7_75t_R \u_clock_reset.u_scan_delay.g_stage[3].u_cell (.A(scan_delay_3), .Y(scan_delay_4));
  AO22x2_ASAP7_75t_R \u_clock_reset.u_mux_half.u_cell (.A1(half_div), .A2(scan_mode_n), .B1(scan_delay_4), .B2(scan_mode), .Y(half_mux));
  AO22x2_ASAP7_75t_R \u_clock_reset.u_mux_quarter.u_cell (.A1(quarter_div), .A2(scan_mode_n), .B1(scan_delay_4), .B2(scan_mode), .Y(quarter_mux));
  AO22x2_ASAP7_75t_R \u_clock_reset.u_mux_apb.u_cell (.A1(pclk), .A2(scan_mode_n), .B1(scan_clk), .B2(scan_mode), .Y(apb_clk));

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));

  // root tree padding
  BUFx2_ASAP7_75t_R \root_pad[0] (.A(root_mux), .Y(root_pad_1));
  BUFx2_ASAP7_75t_R \root_pad[1] (.A(root_pad_1), .Y(root_pad_2));
  BUFx2_ASAP7_75t_R \root_pad[2] (.A(root_pad_2), .Y(root_pad_3));
  BUFx2_ASAP7_75t_R \root_pad[3] (.A(root_pad_3), .Y(root_pad_4));
  BUFx2_ASAP7_75t_R \root_pad[4] (.A(root_pad_4), .Y(root_clk));

  // root domain, two flops behind a clock gate
  DFFHQNx1_ASAP7_75t_R \r_reg[0] (.CLK(root_clk), .D(q0), .QN(r0));
  DFFHQNx1_ASAP7_75t_R \r_reg[1] (.CLK(root_clk), .D(r0), .QN(r1));
  DFFHQNx1_ASAP7_75t_R \r_reg[2] (.CLK(root_clk), .D(ram_out), .QN(r2));
  DFFHQNx1_ASAP7_75t_R \r_reg[3] (.CLK(root_clk), .D(h1), .QN(r3));
  XOR2xp5_ASAP7_75t_R r4_xor (.A(r2), .B(r3), .Y(r4_d));
  DFFHQNx1_ASAP7_75t_R \r_reg[4] (.CLK(root_clk), .D(r4_d), .QN(r4));
  DFFHQNx1_ASAP7_75t_R \r_reg[5] (.CLK(root_clk), .D(r4), .QN(r5));
  ICGx1_ASAP7_75t_R \u_gate.u_cell (.CLK(root_clk), .ENA(r5), .SE(low), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \g_reg[0] (.CLK(gated_clk), .D(r1), .QN(g0));
  DFFHQNx1_ASAP7_75t_R \g_reg[1] (.CLK(gated_clk), .D(g0), .QN(g1));

  // half domain
  BUFx2_ASAP7_75t_R half_root (.A(half_mux), .Y(half_clk));
  DFFHQNx1_ASAP7_75t_R \h_reg[0] (.CLK(half_clk), .D(r1), .QN(h0));
  DFFHQNx1_ASAP7_75t_R \h_reg[1] (.CLK(half_clk), .D(h0), .QN(h1));
  DFFHQNx1_ASAP7_75t_R \h_reg[2] (.CLK(half_clk), .D(q3), .QN(h2));
  DFFHQNx1_ASAP7_75t_R \h_reg[3] (.CLK(half_clk), .D(h2), .QN(h3));

  // APB domain
  DFFHQNx1_ASAP7_75t_R \p_reg[0] (.CLK(apb_clk), .D(rst_n), .QN(p0));
  DFFHQNx1_ASAP7_75t_R \p_reg[1] (.CLK(apb_clk), .D(p0), .QN(p1));

  // quarter domain and a slot table macro
  BUFx4_ASAP7_75t_R quarter_root (.A(quarter_mux), .Y(quarter_clk));
  DFFHQNx1_ASAP7_75t_R \q_reg[0] (.CLK(quarter_clk), .D(data_in), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \q_reg[1] (.CLK(quarter_clk), .D(r5), .QN(q1));
  DFFHQNx1_ASAP7_75t_R \q_reg[2] (.CLK(quarter_clk), .D(h3), .QN(q2));
  DFFHQNx1_ASAP7_75t_R \q_reg[3] (.CLK(quarter_clk), .D(q2), .QN(q3));
  fakeram7_64x28 u_table (
    .clk(quarter_clk), .ce_in(high), .we_in(q3),
    .addr_in({low, low, low, low, p1, q1}),
    .wd_in({low, low, low, low, low, low, low, low, low, low, low, low, low, low,
            low, low, low, low, low, low, low, low, low, low, low, low, low, q0}),
    .rd_out({ram_spare, ram_out})
  );

  BUFx2_ASAP7_75t_R \out_buf[0] (.A(q1), .Y(data_out[0]));
  BUFx2_ASAP7_75t_R \out_buf[1] (.A(q3), .Y(data_out[1]));
  BUFx2_ASAP7_75t_R \out_buf[2] (.A(g1), .Y(data_out[2]));
  BUFx2_ASAP7_75t_R \out_buf[3] (.A(h3), .Y(data_out[3]));
endmodule
