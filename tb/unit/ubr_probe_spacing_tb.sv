// Drives a probe-A beat right behind a probe-B beat, which the ingress never forwards, so the probe unit's spacing assertion must fail.
module ubr_probe_spacing_tb;

  import ubr_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        bt_valid = 1'b0;
  logic [1:0]  bt_type = TYPE_PROBE_B;
  logic [7:0]  bt_idx = '0;

  always #5 clk = !clk;

  ubr_probe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bt_valid  (bt_valid),
    .bt_type   (bt_type),
    .bt_idx    (bt_idx),
    .bt_data   (48'h0),
    .bt_last   (1'b0),
    .pr_req    (),
    .pr_we     (),
    .pr_addr   (),
    .pr_wdata  (),
    .bc_rdata  (64'h0),
    .est_valid (),
    .est_type_b(),
    .est_idx   (),
    .est_data  (),
    .c_done    (),
    .c_i       (),
    .c_q       (),
    .ps_valid  (),
    .r_i       (),
    .r_q       (),
    .p_sum     ()
  );

  // PROBE B THEN PROBE A
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    bt_valid <= 1'b1;
    bt_type <= TYPE_PROBE_B;
    bt_idx <= 8'd5;
    @(posedge clk);
    bt_type <= TYPE_PROBE_A;
    bt_idx <= 8'd0;
    @(posedge clk);
    bt_valid <= 1'b0;
    repeat (3) @(posedge clk);
    $display("UNIT FAIL: probe A one cycle behind probe B passed the spacing assertion");
    $finish;
  end

endmodule
