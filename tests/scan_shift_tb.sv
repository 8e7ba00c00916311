`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;
  localparam int REPEAT_BITS = 64;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = REPEAT_BITS + RANDOM_BITS;
  localparam int REPORTED = 4;

  // SHIFT MODE
  logic             shift_clk = 1'b0;
  logic [7:0]       scan_in = '0;
  wire  [7:0]       scan_out;

  ubr dut (
    .rx_clk        (shift_clk),
    .rx_rst_n      (1'b1),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (8'd0),
    .s_axis_tlast  (1'b0),
    .toff_valid    (),
    .toff_data     (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (),
    .m_axis_tuser  (),
    .m_axis_tlast  (),
    .hclk          (shift_clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERNS
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          pattern [CHAINS][PATTERN_BITS];
  int unsigned state;

  function automatic bit next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  function automatic bit expected(int chain, int cycle);
    int index = cycle - int'(length[chain]);
    bit data = (index < PATTERN_BITS) ? pattern[chain][index] : 1'b0;
    return data ^ invert[chain];
  endfunction

  // SHIFT
  int unsigned checked [CHAINS];
  int unsigned wrong [CHAINS];
  int unsigned early [CHAINS];

  initial begin
    int unsigned seed;
    int unsigned longest;
    int unsigned cycles;
    int unsigned failed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = seed * 32'h9E37_79B9 + 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] == 0)
        $fatal(1, "no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value))
        $fatal(1, "no polarity for chain %0d", chain);
      invert[chain] = value[0];
      if (length[chain] > longest)
        longest = length[chain];

      // 0011 repeated, starting one bit later on each chain, then random bits
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++)
        pattern[chain][bit_index] = (bit_index < REPEAT_BITS) ? ((bit_index + chain) % 4) >= 2 : next_random();
    end
    cycles = longest + PATTERN_BITS;

    // The clock is low here, and cycle counts the rising edges so far.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            if (early[chain] < REPORTED)
              $display("chain %0d: scan_out is %b after %0d cycles, before the chain is full", chain,
                       scan_out[chain], cycle);
            early[chain]++;
          end
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== expected(chain, cycle)) begin
            if (wrong[chain] < REPORTED)
              $display("chain %0d: scan_out is %b after %0d cycles, %b expected", chain, scan_out[chain],
                       cycle, expected(chain, cycle));
            wrong[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      #(PERIOD / 2) shift_clk = 1'b1;
      #(PERIOD / 2) shift_clk = 1'b0;
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong, %0d known early", chain, length[chain],
               checked[chain], wrong[chain], early[chain]);
      if (wrong[chain] != 0 || early[chain] != 0)
        failed++;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0)
      $error("%0d chains failed the shift", failed);
    $finish;
  end

endmodule
