// Binds the gate window monitor into every instance of ubr.
// A net that the design renames must stop the compile rather than become an implicit wire.
`default_nettype none

bind ubr gate_window_monitor #(
  .LANES            (LANES),
  .SLOPE_GATES      (4),
  .SLOPE_GATE_NAMES ('{"slope main", "slope vectoring", "slope even rotator", "slope odd rotator"})
) u_gate_window_monitor (
  .rx_clk            (rx_clk),
  .rx_rst_q_n        (rx_rst_q_n),
  .scan_en           (scan_en),
  .bt_valid          (bt_valid),
  .bt_type           (bt_type),
  .bt_idx            (bt_idx),
  .bt_last           (bt_last),
  .bt_last_sym       (bt_last_sym),
  .bt_cut            (bt_cut),
  .ev_abort          (ev_abort),
  .upd_done          (upd_done),
  .resume            (resume),
  .upd_clk           (upd_clk),
  .lane_clk          (lane_clk),

  // PROBE AND SLOPE GATES
  .est_valid         (est_valid),
  .est_type_b        (est_type_b),
  .est_idx           (est_idx),
  .c_done            (c_done),
  .ps_valid          (ps_valid),
  .ss_valid          (ss_valid),
  .probe_clk         (probe_clk),
  .slope_clk         ({u_slope.rot_odd_clk, u_slope.rot_even_clk, u_slope.vec_clk, u_slope.main_clk}),

  // IN FLIGHT AT A CLOSE
  .probe_valid       (u_probe.valid_q),
  .vec_valid         (u_slope.u_vec.valid_q),
  .vec_out_valid     (u_slope.u_vec.out_valid),
  .kind_c            (u_slope.kind_c),
  .kind_r            (u_slope.kind_r),
  .kind_s            (u_slope.kind_s),
  .kind_final        (u_slope.kind_final),
  .rot_valid         (u_slope.rot_valid),
  .rot_even_valid    (u_slope.u_rot_even.valid_q),
  .rot_odd_valid     (u_slope.u_rot_odd.valid_q),
  .rot_odd_out_valid (u_slope.u_rot_odd.out_valid),
  .hp_valid          (hp_valid),
  .r_pending         (u_slope.r_pending),
  .s_pending         (u_slope.s_pending),
  .phi_valid         (phi_valid),
  .toff_valid        (toff_valid),
  .post_early        (post_early),
  .post_valid        (post_valid),

  // OUTPUT BUFFER
  .z_valid           (z_valid),
  .m_axis_tvalid     (m_axis_tvalid),
  .m_axis_tready     (m_axis_tready),
  .entry_clk         (u_egress.entry_clk),

  // WRITE ROWS
  .ls_req            (ls_req),
  .ls_we             (ls_we),
  .lss_write_clk     (u_lss.write_clk),
  .pr_req            (pr_req),
  .pr_we             (pr_we),
  .cf_req            (cf_req),
  .bcoef_write_clk   (u_bcoef.write_clk),
  .nt_wr_req         (nt_wr_req),
  .nt_wr_word        (nt_wr_word),
  .win_req           (win_req),
  .win_we            (win_we),
  .win_word          (win_word),
  .win_ack           (win_ack),
  .pair_write_clk    ({u_ntab.u_pair_3.write_clk, u_ntab.u_pair_2.write_clk, u_ntab.u_pair_1.write_clk,
                       u_ntab.u_pair_0.write_clk}),

  // PARAMETER SETS
  .cmd_write         (u_ahb.cmd_write),
  .cmd_addr          (u_ahb.cmd_addr),
  .cmd_wdata         (u_ahb.cmd_wdata),
  .cmd_ack           (u_ahb.cmd_ack),
  .applied_clk       (u_ahb.u_rx.applied_clk),
  .take_set          (take_set),
  .in_use_clk        (u_ahb.u_rx.in_use_clk)
);

`default_nettype wire
