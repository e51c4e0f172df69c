// Reset crossing case: flops named as a synchronizer outside any wrapper
module rdc_named_stage(clk_a, clk_b, core_rst_n, test_mode, scan_en, d, q, flag_seen, fake_seen);
  input clk_a;
  input clk_b;
  input core_rst_n;
  input test_mode;
  input scan_en;
  input d;
  output q;
  output flag_seen;
  output fake_seen;
  wire one;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire stage2;
  wire test_mode_n;
  wire rst_n_s;
  wire flag_n;
  wire flag;
  wire sync1_n;
  wire sync1;
  wire sync2_n;
  wire count_d;
  wire count_n;
  wire fake1_n;
  wire fake1;
  wire fake2_n;
  TIEHIx1_ASAP7_75t_R _01_ (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_R \rsync_stage1_q$_DFF_PN0_  (
    .QN(stage1_n),
    .CLK(clk_a),
    .D(one),
    .RESETN(core_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R _02_ (
    .Y(stage1),
    .A(stage1_n)
  );
  DFFASRHQNx1_ASAP7_75t_R \rsync_stage2_q$_DFF_PN0_  (
    .QN(stage2_n),
    .CLK(clk_a),
    .D(stage1),
    .RESETN(core_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R _03_ (
    .Y(stage2),
    .A(stage2_n)
  );
  INVx2_ASAP7_75t_R _04_ (
    .Y(test_mode_n),
    .A(test_mode)
  );
  AO22x2_ASAP7_75t_R _05_ (
    .Y(rst_n_s),
    .A1(core_rst_n),
    .A2(test_mode),
    .B1(stage2),
    .B2(test_mode_n)
  );
  DFFASRHQNx1_ASAP7_75t_R \flag_q$_DFF_PN0_  (
    .QN(flag_n),
    .CLK(clk_a),
    .D(d),
    .RESETN(rst_n_s),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R _06_ (
    .Y(flag),
    .A(flag_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_sync.stage1_q$_DFF_P_  (
    .QN(sync1_n),
    .CLK(clk_b),
    .D(flag)
  );
  INVx1_ASAP7_75t_R _07_ (
    .Y(sync1),
    .A(sync1_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_sync.stage2_q$_DFF_P_  (
    .QN(sync2_n),
    .CLK(clk_b),
    .D(sync1)
  );
  INVx1_ASAP7_75t_R _08_ (
    .Y(flag_seen),
    .A(sync2_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_fake.stage1_q$_DFF_P_  (
    .QN(fake1_n),
    .CLK(clk_b),
    .D(flag)
  );
  INVx1_ASAP7_75t_R _11_ (
    .Y(fake1),
    .A(fake1_n)
  );
  DFFHQNx1_ASAP7_75t_R \u_fake.stage2_q$_DFF_P_  (
    .QN(fake2_n),
    .CLK(clk_b),
    .D(fake1)
  );
  INVx1_ASAP7_75t_R _12_ (
    .Y(fake_seen),
    .A(fake2_n)
  );
  XOR2x2_ASAP7_75t_R _09_ (
    .Y(count_d),
    .A(q),
    .B(d)
  );
  DFFHQNx1_ASAP7_75t_R \count_q$_DFF_P_  (
    .QN(count_n),
    .CLK(clk_a),
    .D(count_d)
  );
  INVx1_ASAP7_75t_R _10_ (
    .Y(q),
    .A(count_n)
  );
endmodule
