`timescale 1ns/1ps

module xcheck_tb;

  localparam real RX_PERIOD = 8.51;
  localparam real H_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;
  localparam int H_CYCLES = 300;
  localparam logic [15:0] A_ID = 16'h0000;
`ifdef XCHECK_METAL
  localparam logic [31:0] ID_VALUE = 32'h5542_5202;  // metal revisions
`else
  localparam logic [31:0] ID_VALUE = 32'h5542_5201;
`endif
  localparam int REPORTED = 10;

  // PORTS
  logic        rx_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rx_rst_n;
  logic        hresetn;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         s_axis_tready;
  wire         toff_valid;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         irq;
  wire  [7:0]  scan_out;

  ubr dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (8'd0),
    .s_axis_tlast  (1'b0),
    .toff_valid    (toff_valid),
    .toff_data     (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (m_axis_tlast),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(RX_PERIOD / 2) rx_clk = !rx_clk;
  always #(H_PERIOD / 2) hclk = !hclk;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 15;
  localparam string NAMES [7] = '{"s_axis_tready", "toff_valid", "m_axis_tvalid", "m_axis_tlast",
                                  "ahb_hreadyout", "ahb_hresp", "irq"};

  wire [CONTROLS-1:0] controls = {scan_out, irq, ahb_hresp, ahb_hreadyout, m_axis_tlast, m_axis_tvalid,
                                  toff_valid, s_axis_tready};
  bit          checking = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  int unsigned unknown_count [CONTROLS];
  realtime     first_unknown [CONTROLS];

  function automatic string control_name(int index);
    return index < 7 ? NAMES[index] : $sformatf("scan_out[%0d]", index - 7);
  endfunction

  task automatic check_outputs(string clock);
    samples++;
    if ($isunknown(controls)) begin
      if (unknown < REPORTED)
        $display("%.2f ns, %s low: control outputs %b (scan_out down to s_axis_tready)", $realtime, clock,
                 controls);
      unknown++;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_count[index] == 0)
          first_unknown[index] = $realtime;
        unknown_count[index]++;
      end
    end
  endtask

  // Outputs are sampled in the middle of each cycle of either clock, away from their edges.
  always @(negedge rx_clk)
    if (checking)
      check_outputs("rx_clk");

  always @(negedge hclk)
    if (checking)
      check_outputs("hclk");

  // RESET, ID READ
  int unsigned failures = 0;

  initial begin
    logic [31:0] data;
    logic        response;
    bit          done;

    // both resets stay released with +no_reset
    rx_rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    hresetn = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    #(RESET_LENGTH);
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;

    repeat (10)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = A_ID;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    done = 1'b0;
    for (int wait_state = 0; wait_state < 16 && !done; wait_state++) begin
      if (ahb_hreadyout === 1'b1) begin
        data = ahb_hrdata;
        response = ahb_hresp;
        done = 1'b1;
      end else begin
        @(negedge hclk);
      end
    end
    if (!done) begin
      $display("ID read: no ready after 16 cycles (ahb_hreadyout %b)", ahb_hreadyout);
      failures++;
    end else if (data !== ID_VALUE || response !== 1'b0) begin
      $display("ID read: %h with response %b, %h expected", data, response, ID_VALUE);
      failures++;
    end else begin
      $display("ID read: %h", data);
    end

    repeat (H_CYCLES)
      @(negedge hclk);
    checking = 1'b0;

    // RESULTS
    $display("control outputs: %0d samples, %0d with X or Z", samples, unknown);
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_count[index] != 0)
        $display("  %s: X or Z in %0d samples, first at %.2f ns", control_name(index), unknown_count[index],
                 first_unknown[index]);
    if (unknown != 0)
      failures++;
    $display("xcheck: %0d passed, %0d failed", 2 - failures, failures);
    if (failures != 0)
      $error("%0d checks failed", failures);
    $finish;
  end

endmodule
