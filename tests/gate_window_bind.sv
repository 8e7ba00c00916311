// Binds the gate window monitor into every instance of ubr.
bind ubr gate_window_monitor #(.LANES(LANES)) u_gate_window_monitor (
  .rx_clk      (rx_clk),
  .rx_rst_q_n  (rx_rst_q_n),
  .scan_en     (scan_en),
  .bt_valid    (bt_valid),
  .bt_type     (bt_type),
  .bt_idx      (bt_idx),
  .bt_last     (bt_last),
  .bt_last_sym (bt_last_sym),
  .bt_cut      (bt_cut),
  .ev_abort    (ev_abort),
  .upd_done    (upd_done),
  .resume      (resume),
  .upd_clk     (upd_clk),
  .lane_clk    (lane_clk)
);
