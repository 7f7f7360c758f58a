// Clock control of aln_engine cut down to the cells around test_mode, with three raw readers of the pin
module aln_engine(clk, test_clk, rst_n, test_mode, scan_en, s_axis_tvalid, s_axis_tready);
  input clk;
  input test_clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input s_axis_tvalid;
  output s_axis_tready;
  wire mode_first, mode_second, mode_sync, mode_sync_n, root_clk, core_reset, reset_raw, reset_delayed, test_mode_n, capture_mode, capture_d, state_q, window, test_side_q, lane_func, ready_d, ready_q, enable_0, enable_1, enable_2, enable_3, enable_4, enable_5, enable_6, enable_7, enable_8, gated_0, gated_1, gated_2, gated_3, gated_4, gated_5, gated_6, gated_7, gated_8;
  DFFHQNx1_ASAP7_75t_R \u_clocks.u_test_mode_sync.sync_first$_DFF_P_  (
    .QN(mode_first),
    .CLK(clk),
    .D(test_mode)
  );
  DFFHQNx1_ASAP7_75t_R \u_clocks.u_test_mode_sync.sync_second$_DFF_P_  (
    .QN(mode_second),
    .CLK(clk),
    .D(mode_first)
  );
  INVx1_ASAP7_75t_R _000101_ (
    .Y(mode_sync),
    .A(mode_second)
  );
  INVx1_ASAP7_75t_R _000102_ (
    .Y(mode_sync_n),
    .A(mode_sync)
  );
  INVx1_ASAP7_75t_R \u_clocks.u_core_reset_sync.u_reset_raw  (
    .Y(reset_raw),
    .A(rst_n)
  );
  INVx1_ASAP7_75t_R \u_clocks.u_core_reset_sync.u_test_mode_n  (
    .Y(test_mode_n),
    .A(test_mode)
  );
  AO22x1_ASAP7_75t_R \u_clocks.u_core_reset_sync.u_bypass  (
    .Y(core_reset),
    .A1(test_mode),
    .A2(reset_raw),
    .B1(test_mode_n),
    .B2(reset_delayed)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_root_mux.test_sync_second$_DFF_NN0_  (
    .QN(test_side_q),
    .CLK(test_clk),
    .D(scan_en),
    .RESETN(test_mode),
    .SETN(1'b1)
  );
  NOR2x1_ASAP7_75t_R _000103_ (
    .Y(capture_mode),
    .A(scan_en),
    .B(mode_sync_n)
  );
  AND2x2_ASAP7_75t_R _000104_ (
    .Y(capture_d),
    .A(test_mode),
    .B(capture_mode)
  );
  DFFHQNx1_ASAP7_75t_R \u_clocks.u_capture.state[0]$_DFFE_PP_  (
    .QN(state_q),
    .CLK(clk),
    .D(capture_d)
  );
  INVx1_ASAP7_75t_R _000105_ (
    .Y(window),
    .A(state_q)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[0].u_select.u_select_0  (
    .Y(enable_0),
    .A1(mode_sync),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_shared[0].u_gate.u_icg  (
    .GCLK(gated_0),
    .CLK(clk),
    .ENA(enable_0),
    .SE(1'b0)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[1].u_select.u_select_1  (
    .Y(enable_1),
    .A1(mode_sync),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_shared[1].u_gate.u_icg  (
    .GCLK(gated_1),
    .CLK(clk),
    .ENA(enable_1),
    .SE(1'b0)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[2].u_select.u_select_2  (
    .Y(enable_2),
    .A1(mode_sync),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_shared[2].u_gate.u_icg  (
    .GCLK(gated_2),
    .CLK(clk),
    .ENA(enable_2),
    .SE(1'b0)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[3].u_select.u_select_3  (
    .Y(enable_3),
    .A1(mode_sync),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_shared[3].u_gate.u_icg  (
    .GCLK(gated_3),
    .CLK(clk),
    .ENA(enable_3),
    .SE(1'b0)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[0].u_select.u_select_4  (
    .Y(enable_4),
    .A1(mode_sync),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_lane[0].u_gate.u_icg  (
    .GCLK(gated_4),
    .CLK(clk),
    .ENA(enable_4),
    .SE(1'b0)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[1].u_select.u_select_5  (
    .Y(enable_5),
    .A1(test_mode),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_lane[1].u_gate.u_icg  (
    .GCLK(gated_5),
    .CLK(clk),
    .ENA(enable_5),
    .SE(1'b0)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[2].u_select.u_select_6  (
    .Y(enable_6),
    .A1(mode_sync),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_lane[2].u_gate.u_icg  (
    .GCLK(gated_6),
    .CLK(clk),
    .ENA(enable_6),
    .SE(1'b0)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[3].u_select.u_select_7  (
    .Y(enable_7),
    .A1(mode_sync),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_lane[3].u_gate.u_icg  (
    .GCLK(gated_7),
    .CLK(clk),
    .ENA(enable_7),
    .SE(1'b0)
  );
  AO22x1_ASAP7_75t_R \u_clocks.g_select[0].u_select.u_select_8  (
    .Y(enable_8),
    .A1(mode_sync),
    .A2(window),
    .B1(mode_sync_n),
    .B2(lane_func)
  );
  ICGx1_ASAP7_75t_R \u_clocks.g_control[3].u_gate.u_icg  (
    .GCLK(gated_8),
    .CLK(clk),
    .ENA(enable_8),
    .SE(1'b0)
  );
  NOR2x1_ASAP7_75t_R _000106_ (
    .Y(ready_d),
    .A(test_mode),
    .B(core_reset)
  );
  DFFHQNx1_ASAP7_75t_R \u_loader.s_axis_tready$_DFF_P_  (
    .QN(ready_q),
    .CLK(gated_0),
    .D(ready_d)
  );
  INVx1_ASAP7_75t_R _000107_ (
    .Y(s_axis_tready),
    .A(ready_q)
  );
endmodule
