// Unit testbench of the reset synchronizers, the test-mode bypass and the rx reset state on hclk.
module ubr_rst_tb;

  localparam int RX_HALF = 17;
  localparam int H_HALF = 40;

  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic rx_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic test_mode = 1'b0;
  logic rx_rst_q_n;
  logic h_rst_q_n;
  logic rx_in_reset_h;

  ubr_rst dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .rx_rst_q_n    (rx_rst_q_n),
    .h_rst_q_n     (h_rst_q_n),
    .rx_in_reset_h (rx_in_reset_h)
  );

  always #(RX_HALF) rx_clk = !rx_clk;
  always #(H_HALF) hclk = !hclk;

  int errors = 0;

  task automatic expect_level(input string name, input logic value, input logic wanted);
    if (value !== wanted) begin
      errors++;
      $display("ERROR at %0t: %s is %b, expected %b", $time, name, value, wanted);
    end
  endtask

  // The output must stay at its old level for edges - 1 edges and change on edge number edges.
  task automatic expect_rx_release(input int edges);
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge rx_clk);
      #1;
      expect_level("rx_rst_q_n", rx_rst_q_n, edge_count == edges);
    end
  endtask

  task automatic expect_h_release(input int edges);
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge hclk);
      #1;
      expect_level("h_rst_q_n", h_rst_q_n, edge_count == edges);
    end
  endtask

  task automatic expect_rx_state_on_h(input logic wanted, input int edges);
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge hclk);
      #1;
      expect_level("rx_in_reset_h", rx_in_reset_h, (edge_count == edges) ? wanted : !wanted);
    end
  endtask

  initial begin
    // POWER-UP, BOTH IN RESET BEFORE ANY CLOCK EDGE
    // The rx state synchronizer has no reset, so it shows the rx reset two hclk edges later,
    // while hresetn is still low.
    #1;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    #2;
    expect_level("rx_rst_q_n", rx_rst_q_n, 1'b0);
    expect_level("h_rst_q_n", h_rst_q_n, 1'b0);
    repeat (2) @(posedge hclk);
    #1 expect_level("rx_in_reset_h", rx_in_reset_h, 1'b1);
    @(posedge hclk);

    // HCLK RELEASE, THE RX STATE STAYS IN RESET
    #7 hresetn = 1'b1;
    #1 expect_level("h_rst_q_n", h_rst_q_n, 1'b0);
    expect_h_release(2);
    expect_level("rx_in_reset_h", rx_in_reset_h, 1'b1);

    // RX RELEASE, TWO RX EDGES, THEN TWO HCLK EDGES FOR THE STATE
    @(negedge rx_clk);
    #3 rx_rst_n = 1'b1;
    #1 expect_level("rx_rst_q_n", rx_rst_q_n, 1'b0);
    expect_rx_release(2);
    expect_rx_state_on_h(1'b0, 2);
    expect_level("h_rst_q_n", h_rst_q_n, 1'b1);

    // RX RESET ALONE: ASSERTED AT ONCE, SEEN ON HCLK WITHIN TWO EDGES, HCLK SIDE UNDISTURBED
    @(posedge rx_clk);
    #5 rx_rst_n = 1'b0;
    #1 expect_level("rx_rst_q_n", rx_rst_q_n, 1'b0);
    expect_rx_state_on_h(1'b1, 2);
    expect_level("h_rst_q_n", h_rst_q_n, 1'b1);
    repeat (4) @(posedge hclk);
    #2 rx_rst_n = 1'b1;
    expect_rx_release(2);
    expect_rx_state_on_h(1'b0, 2);

    // HCLK RESET ALONE: RX SIDE UNDISTURBED, AND ITS STATE STAYS "RUNNING" THROUGHOUT
    @(posedge hclk);
    #9 hresetn = 1'b0;
    #1 expect_level("h_rst_q_n", h_rst_q_n, 1'b0);
    expect_level("rx_in_reset_h", rx_in_reset_h, 1'b0);
    repeat (5) begin
      @(posedge rx_clk);
      #1 expect_level("rx_rst_q_n", rx_rst_q_n, 1'b1);
      expect_level("rx_in_reset_h", rx_in_reset_h, 1'b0);
    end
    @(negedge hclk);
    hresetn = 1'b1;
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(posedge hclk);
      #1 expect_level("h_rst_q_n", h_rst_q_n, edge_count >= 2);
      expect_level("rx_in_reset_h", rx_in_reset_h, 1'b0);
    end

    // RX RESET WITHIN AN HCLK RESET: THE STATE FOLLOWS BOTH EDGES, AND THE HCLK SIDE LEAVES
    // ITS RESET WITH THE RX SIDE RUNNING
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (2) @(posedge hclk);
    #3 rx_rst_n = 1'b0;
    expect_rx_state_on_h(1'b1, 2);
    repeat (3) @(posedge hclk);
    #2 rx_rst_n = 1'b1;
    expect_rx_release(2);
    expect_rx_state_on_h(1'b0, 2);
    expect_level("h_rst_q_n", h_rst_q_n, 1'b0);
    @(negedge hclk);
    hresetn = 1'b1;
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      @(posedge hclk);
      #1 expect_level("h_rst_q_n", h_rst_q_n, edge_count >= 2);
      expect_level("rx_in_reset_h", rx_in_reset_h, 1'b0);
    end

    // TEST MODE: BOTH RESETS FOLLOW THEIR PORTS, THE RX STATE READS "IN RESET"
    @(negedge hclk);
    test_mode = 1'b1;
    expect_rx_state_on_h(1'b1, 2);
    for (int n = 0; n < 40; n++) begin
      #($urandom_range(1, 50));
      rx_rst_n = 1'($urandom_range(0, 1));
      hresetn = 1'($urandom_range(0, 1));
      #1;
      expect_level("rx_rst_q_n", rx_rst_q_n, rx_rst_n);
      expect_level("h_rst_q_n", h_rst_q_n, hresetn);
      expect_level("rx_in_reset_h", rx_in_reset_h, 1'b1);
    end

    // BACK TO FUNCTIONAL MODE WITH BOTH SYNCHRONIZERS RELEASED
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (3) @(posedge rx_clk);
    @(negedge hclk);
    test_mode = 1'b0;
    expect_rx_state_on_h(1'b0, 2);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("watchdog: no end");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
