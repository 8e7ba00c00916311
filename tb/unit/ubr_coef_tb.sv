module ubr_coef_tb;

  import ubr_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT PORTS
  logic         bt_valid = 1'b0;
  logic [1:0]   bt_type = TYPE_PAYLOAD;
  logic [7:0]   bt_idx = 8'd0;
  logic [3:0]   bt_node = 4'd0;
  logic         hp_valid;
  logic [7:0]   hp_idx;
  logic [47:0]  hp_data;
  logic         ss_valid;
  logic [33:0]  s_i;
  logic [33:0]  s_q;
  logic         upd_start = 1'b0;
  logic [15:0]  cos_g = 16'd0;
  logic [15:0]  sin_g = 16'd0;
  logic         post_valid = 1'b0;
  logic [32:0]  p_sum = 33'd0;
  logic [33:0]  r_mag = 34'd0;
  logic [8:0]   alpha = ALPHA_RESET;
  logic [159:0] thresh = THRESH_RESET;
  logic [15:0]  node_hold = 16'd0;
  logic [15:0]  node_commit = 16'd0;
  logic [15:0]  node_valid = 16'd0;
  logic         ls_req;
  logic         ls_we;
  logic [7:0]   ls_addr;
  logic [63:0]  ls_wdata;
  logic [63:0]  ls_rdata;
  logic         nt_rd_req;
  logic [3:0]   nt_rd_node;
  logic [7:0]   nt_rd_word;
  logic [63:0]  nt_rd_data;
  logic         nt_wr_req;
  logic [3:0]   nt_wr_node;
  logic [7:0]   nt_wr_word;
  logic [63:0]  nt_wr_data;
  logic [5:0]   nt_wr_fen;
  logic         cf_req;
  logic [7:0]   cf_addr;
  logic [63:0]  cf_wdata;
  logic         upd_done;
  logic         upd_busy;
  logic [3:0]   upd_node;
  logic         commit_taken;
  logic         valid_set;
  logic [23:0]  sigma2;

  ubr_coef dut (.*);

  // BOOKKEEPING
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // BIT-TRUE REFERENCE
  function automatic longint sx(input logic [31:0] value, input int width);
    longint result;
    result = longint'(value) & ((longint'(1) << width) - 1);
    if (result >= (longint'(1) << (width - 1))) begin
      result -= longint'(1) << width;
    end
    return result;
  endfunction

  function automatic longint rnd(input longint x, input int s);
    if (s == 0) begin
      return x;
    end
    return (x + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic longint sat(input longint x, input int n);
    longint high;
    longint low;
    high = (longint'(1) << (n - 1)) - 1;
    low = -(longint'(1) << (n - 1));
    if (x > high) begin
      return high;
    end
    if (x < low) begin
      return low;
    end
    return x;
  endfunction

  function automatic longint recip(input longint i);
    return ((longint'(1) << 24) / (256 + i) + 1) >> 1;
  endfunction

  longint tp_model [11];
  longint sigma2_model;
  int     histogram_l [11];
  int     count_m_zero;
  int     count_w_saturated;
  int     count_h2_saturated;
  int     count_g1_saturated;
  int     count_low_exponent;

  task automatic model_noise();
    longint noise;
    noise = longint'(p_sum) - 2 * longint'(r_mag);
    if (noise < 0) begin
      noise = 0;
    end
    sigma2_model = (noise * 1092) >> 20;
    if (sigma2_model > 64'hFF_FFFF) begin
      sigma2_model = 64'hFF_FFFF;
    end
    for (int b = 1; b <= 10; b++) begin
      tp_model[b] = (longint'(thresh[16*b-16 +: 16]) * sigma2_model) >> 4;
      if (tp_model[b] > 64'hFF_FFFF) begin
        tp_model[b] = 64'hFF_FFFF;
      end
    end
  endtask

  // One subcarrier of the update pass, straight from the formulas.
  task automatic model_subcarrier(
    input  logic [23:0] h1,
    input  logic [31:0] stored,
    input  longint      cg,
    input  longint      sg,
    input  longint      a,
    input  bit          commit,
    output logic [31:0] nt_word,
    output logic [31:0] cf_word
  );
    longint h1_i, h1_q, g_i, g_q, h2_i, h2_q, d_i, d_q, g1_i, g1_q;
    longint m, e, i, q, v_i, v_q, w_i, w_q, sum_i, sum_q;
    int     l;
    logic [3:0] c1;
    h1_i = sx(32'(h1[11:0]), 12);
    h1_q = sx(32'(h1[23:12]), 12);
    g_i = sx(32'(stored[11:0]), 12);
    g_q = sx(32'(stored[23:12]), 12);
    sum_i = rnd(h1_i * cg - h1_q * sg, 14);
    sum_q = rnd(h1_i * sg + h1_q * cg, 14);
    h2_i = sat(sum_i, 13);
    h2_q = sat(sum_q, 13);
    if (h2_i != sum_i || h2_q != sum_q) begin
      count_h2_saturated++;
    end
    d_i = h2_i - 2 * g_i;
    d_q = h2_q - 2 * g_q;
    sum_i = g_i + rnd(a * d_i, 9);
    sum_q = g_q + rnd(a * d_q, 9);
    g1_i = sat(sum_i, 12);
    g1_q = sat(sum_q, 12);
    if (g1_i != sum_i || g1_q != sum_q) begin
      count_g1_saturated++;
    end
    m = g1_i * g1_i + g1_q * g1_q;
    l = 0;
    for (int b = 1; b <= 10; b++) begin
      if (m >= tp_model[b]) begin
        l = b;
      end
    end
    histogram_l[l]++;
    if (m == 0) begin
      count_m_zero++;
      w_i = 0;
      w_q = 0;
    end else begin
      e = 0;
      for (int k = 0; k < 24; k++) begin
        if (((m >> k) & 1) != 0) begin
          e = longint'(k);
        end
      end
      if (e < 4) begin
        count_low_exponent++;
      end
      i = ((m << (23 - e)) >> 15) % 256;
      q = recip(i);
      v_i = g1_i * q;
      v_q = -(g1_q * q);
      if (e >= 4) begin
        sum_i = rnd(v_i, int'(e) - 4);
        sum_q = rnd(v_q, int'(e) - 4);
      end else begin
        sum_i = v_i * (longint'(1) << (4 - e));
        sum_q = v_q * (longint'(1) << (4 - e));
      end
      w_i = sat(sum_i, 14);
      w_q = sat(sum_q, 14);
      if (w_i != sum_i || w_q != sum_q) begin
        count_w_saturated++;
      end
    end
    c1 = commit ? stored[31:28] : stored[27:24];
    nt_word = {4'(l), c1, 12'(g1_q), 12'(g1_i)};
    cf_word = {c1, 14'(w_q), 14'(w_i)};
  endtask

  // NODE TABLE, READ IN T GIVES DATA IN T+4, WRITE IN T LANDS AT THE END OF T+1
  logic [63:0] ntab [16][240];
  logic        nt_in_rd;
  logic [3:0]  nt_in_rd_node;
  logic [7:0]  nt_in_rd_word;
  logic        nt_in_wr;
  logic [3:0]  nt_in_wr_node;
  logic [7:0]  nt_in_wr_word;
  logic [63:0] nt_in_wr_data;
  logic [5:0]  nt_in_wr_fen;
  logic [63:0] nt_out [2];
  logic [63:0] table_init [240];
  logic        table_load = 1'b0;
  logic [3:0]  table_load_node = 4'd0;

  function automatic logic [63:0] fen_mask(input logic [5:0] fen);
    logic [63:0] mask;
    for (int half = 0; half < 2; half++) begin
      mask[32*half +: 24] = {24{fen[3*half]}};
      mask[32*half+24 +: 4] = {4{fen[3*half+1]}};
      mask[32*half+28 +: 4] = {4{fen[3*half+2]}};
    end
    return mask;
  endfunction

  always @(posedge clk) begin
    nt_in_rd <= nt_rd_req;
    nt_in_rd_node <= nt_rd_node;
    nt_in_rd_word <= nt_rd_word;
    nt_in_wr <= nt_wr_req;
    nt_in_wr_node <= nt_wr_node;
    nt_in_wr_word <= nt_wr_word;
    nt_in_wr_data <= nt_wr_data;
    nt_in_wr_fen <= nt_wr_fen;
    if (nt_in_rd && nt_in_rd_word < 240) begin
      nt_out[0] <= ntab[nt_in_rd_node][nt_in_rd_word];
    end
    if (nt_in_wr && nt_in_wr_word < 240) begin
      ntab[nt_in_wr_node][nt_in_wr_word] <= (ntab[nt_in_wr_node][nt_in_wr_word] & ~fen_mask(nt_in_wr_fen))
                                          | (nt_in_wr_data & fen_mask(nt_in_wr_fen));
    end
    if (table_load) begin
      for (int w = 0; w < 240; w++) begin
        ntab[table_load_node][w] <= table_init[w];
      end
    end
    nt_out[1] <= nt_out[0];
    nt_rd_data <= nt_out[1];
  end

  // SCRATCH AND COEFFICIENT BANKS, READ IN T GIVES DATA IN T+3
  logic [63:0] lss [256];
  logic        ls_in_req;
  logic        ls_in_we;
  logic [7:0]  ls_in_addr;
  logic [63:0] ls_in_wdata;
  logic [63:0] ls_out;
  logic [63:0] bcoef [256];
  logic        cf_in_req;
  logic [7:0]  cf_in_addr;
  logic [63:0] cf_in_wdata;

  always @(posedge clk) begin
    ls_in_req <= ls_req;
    ls_in_we <= ls_we;
    ls_in_addr <= ls_addr;
    ls_in_wdata <= ls_wdata;
    if (ls_in_req && ls_in_we) begin
      lss[ls_in_addr] <= ls_in_wdata;
    end
    if (ls_in_req && !ls_in_we) begin
      ls_out <= lss[ls_in_addr];
    end
    ls_rdata <= ls_out;
    cf_in_req <= cf_req;
    cf_in_addr <= cf_addr;
    cf_in_wdata <= cf_wdata;
    if (cf_in_req) begin
      bcoef[cf_in_addr] <= cf_in_wdata;
    end
  end

  // SLOPE STAND-IN, HP TWELVE CYCLES AFTER THE PROBE-B BEAT
  logic [47:0] h1_mem [240];
  logic [8:0]  bt_line [12];

  always @(posedge clk) begin
    bt_line[0] <= {bt_valid && bt_type == TYPE_PROBE_B, bt_idx};
    for (int stage = 1; stage < 12; stage++) begin
      bt_line[stage] <= bt_line[stage-1];
    end
    hp_valid <= bt_line[10][8];
    hp_idx <= bt_line[10][8] ? bt_line[10][7:0] : 8'($urandom);
    hp_data <= bt_line[10][8] ? h1_mem[bt_line[10][7:0]] : 48'({$urandom, $urandom});
  end

  // CYCLE CHECKS
  bit          in_pass = 1'b0;
  logic [3:0]  burst_node = 4'd0;
  int          pass_start;
  int          read_count;
  int          write_count;
  int          done_count;
  int          ss_count;
  int          read_cycle [240];
  int          hp_last_cycle;
  bit          busy_expected = 1'b0;
  bit          pass_commit;
  logic [63:0] expected_nt [240];
  logic [63:0] expected_cf [240];
  logic [5:0]  expected_fen;
  longint      expected_s_i;
  longint      expected_s_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_expected <= 1'b0;
      if (nt_rd_req || nt_wr_req || cf_req || ls_req || ss_valid || upd_done || upd_busy || commit_taken
          || valid_set) begin
        fail($sformatf("request or pulse in reset: %b", {nt_rd_req, nt_wr_req, cf_req, ls_req, ss_valid, upd_done,
                       upd_busy, commit_taken, valid_set}));
      end
    end else begin
      // probe-B reads follow the beat by eight cycles
      if (!in_pass) begin
        if (nt_rd_req != bt_line[7][8]) begin
          fail($sformatf("probe read request %0b, expected %0b", nt_rd_req, bt_line[7][8]));
        end else if (nt_rd_req && (nt_rd_word != bt_line[7][7:0] || nt_rd_node != burst_node)) begin
          fail($sformatf("probe read of node %0d word %0d, expected node %0d word %0d",
                         nt_rd_node, nt_rd_word, burst_node, bt_line[7][7:0]));
        end
        if (ls_req != hp_valid) begin
          fail("scratch request outside hp and the pass");
        end
      end

      // H1 into the scratch bank
      if (hp_valid) begin
        if (!ls_req || !ls_we || ls_addr != hp_idx || ls_wdata != {16'd0, hp_data}) begin
          fail("scratch write of hp");
        end
        if (hp_idx == 8'd239) begin
          hp_last_cycle = cycle;
        end
      end

      // S after the last hp
      if (ss_valid) begin
        ss_count++;
        if (cycle - hp_last_cycle > 2) begin
          fail($sformatf("ss_valid %0d cycles after the last hp", cycle - hp_last_cycle));
        end
        if (longint'(signed'(s_i)) != expected_s_i || longint'(signed'(s_q)) != expected_s_q) begin
          fail($sformatf("S = (%0d, %0d), expected (%0d, %0d)", longint'(signed'(s_i)),
                         longint'(signed'(s_q)), expected_s_i, expected_s_q));
        end
      end

      // update reads, one word a cycle from the cycle after upd_start
      if (upd_start) begin
        pass_start = cycle;
      end
      if (in_pass && nt_rd_req) begin
        if (nt_rd_word != 8'(read_count) || nt_rd_node != burst_node) begin
          fail($sformatf("pass read of node %0d word %0d, expected word %0d", nt_rd_node, nt_rd_word,
                         read_count));
        end
        if (cycle != pass_start + 1 + read_count) begin
          fail($sformatf("pass read of word %0d in cycle %0d", nt_rd_word, cycle - pass_start));
        end
        if (!ls_req || ls_we || ls_addr != nt_rd_word) begin
          fail("scratch read missing beside the node-table read");
        end
        if (read_count < 240) begin
          read_cycle[read_count] = cycle;
        end
        read_count++;
      end
      if (in_pass && !nt_rd_req && ls_req && !hp_valid) begin
        fail("scratch read without a node-table read");
      end

      // writes, UPD_DEPTH cycles after the read of the same word
      if (nt_wr_req) begin
        if (!in_pass || write_count >= 240) begin
          fail("write outside the pass");
        end else begin
          if (nt_wr_word != 8'(write_count) || nt_wr_node != burst_node) begin
            fail($sformatf("write of node %0d word %0d, expected word %0d", nt_wr_node, nt_wr_word,
                           write_count));
          end
          if (cycle != read_cycle[write_count] + UPD_DEPTH) begin
            fail($sformatf("write of word %0d %0d cycles after its read", write_count,
                           cycle - read_cycle[write_count]));
          end
          if (nt_wr_data != expected_nt[write_count] || nt_wr_fen != expected_fen) begin
            fail($sformatf("word %0d node-table data %h fen %b, expected %h fen %b", write_count,
                           nt_wr_data, nt_wr_fen, expected_nt[write_count], expected_fen));
          end
          if (!cf_req || cf_addr != nt_wr_word || cf_wdata != expected_cf[write_count]) begin
            fail($sformatf("word %0d coefficients %h, expected %h", write_count, cf_wdata,
                           expected_cf[write_count]));
          end
          if (upd_done != (write_count == 239)) begin
            fail($sformatf("upd_done %0b with word %0d", upd_done, write_count));
          end
        end
        write_count++;
      end else if (cf_req || upd_done) begin
        fail("cf_req or upd_done without a node-table write");
      end
      if (nt_rd_req && nt_wr_req && nt_rd_word[2:1] == nt_wr_word[2:1]) begin
        fail("read and write in one bank pair");
      end

      // done, commit and valid
      if (upd_done) begin
        done_count++;
      end
      if (valid_set != upd_done || commit_taken != (upd_done && pass_commit)) begin
        fail("valid_set or commit_taken apart from upd_done");
      end

      // busy from the last probe-B beat to upd_done
      if (upd_busy != busy_expected || (upd_busy && upd_node != burst_node)) begin
        fail($sformatf("upd_busy %0b node %0d, expected %0b", upd_busy, upd_node, busy_expected));
      end
      if ((bt_valid && bt_type == TYPE_PROBE_B && bt_idx == 8'd239) || upd_start) begin
        busy_expected <= 1'b1;
      end else if (upd_done) begin
        busy_expected <= 1'b0;
      end
    end
  end

  // STIMULUS HELPERS
  function automatic logic [11:0] pick_value(input int mode);
    int choice;
    choice = $urandom_range(99);
    case (mode)
      1: return 12'd0;
      2: return 12'($signed($urandom_range(126)) - 63);
      3: return choice < 50 ? 12'h7FF : 12'h800;
      4: return 12'($signed($urandom_range(6)) - 3);
      default: begin
        if (choice < 8) begin
          return 12'd0;
        end
        if (choice < 16) begin
          return choice < 12 ? 12'h7FF : 12'h800;
        end
        if (choice < 35) begin
          return 12'($signed($urandom_range(126)) - 63);
        end
        return 12'($urandom);
      end
    endcase
  endfunction

  function automatic logic [23:0] pick_complex(input int mode);
    return {pick_value(mode), pick_value(mode)};
  endfunction

  // Stimulus changes a little after the edge, clear of the sampling processes.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic send_symbol(input logic [1:0] symbol_type, input logic [3:0] node, input int gap_percent,
                             input int beats = 240);
    for (int w = 0; w < beats; w++) begin
      while ($urandom_range(99) < gap_percent) begin
        bt_valid <= 1'b0;
        bt_type <= 2'($urandom);
        bt_idx <= 8'($urandom);
        tick();
      end
      bt_valid <= 1'b1;
      bt_type <= symbol_type;
      bt_idx <= 8'(w);
      bt_node <= node;
      tick();
    end
    bt_valid <= 1'b0;
    bt_type <= TYPE_PAYLOAD;
  endtask

  // ONE BURST: PROBE A, PROBE B, THE UPDATE PASS
  typedef struct {
    logic [3:0] node;
    bit         hold;
    bit         commit;
    bit         valid;
    int         alpha;
    int         h1_mode;      // 0 mixed, 1 zero, 2 small, 3 full scale, 4 tiny
    int         g_mode;       // -1 keep, else as h1_mode
    int         cs_mode;      // 0 random angle, 1 unit, 2 oversized, 3 any 16 bits, 4 rounding ties
    int         noise_mode;   // 0 spread, 1 negative, 2 largest, 3 about zero
    int         thresh_mode;  // 0 reset, 1 random, 2 largest, 3 small unordered
    int         gap_percent;
  } burst_t;

  task automatic run_burst(input burst_t burst);
    logic [63:0] stored [240];
    logic [63:0] table_expected [240];
    logic [31:0] nt_half;
    logic [31:0] cf_half;
    longint      cg;
    longint      sg;
    longint      a;
    real         angle;
    logic [32:0] p_sum_value;
    logic [33:0] r_mag_value;
    logic [15:0] cos_value;
    logic [15:0] sin_value;

    // node settings as the register block holds them
    node_hold[burst.node] <= burst.hold;
    node_commit[burst.node] <= burst.commit;
    node_valid[burst.node] <= burst.valid;
    alpha <= 9'(burst.alpha);
    case (burst.thresh_mode)
      1: for (int b = 0; b < 10; b++) thresh[16*b +: 16] <= 16'($urandom);
      2: thresh <= {160{1'b1}};
      3: for (int b = 0; b < 10; b++) thresh[16*b +: 16] <= 16'($urandom_range(400));
      default: thresh <= THRESH_RESET;
    endcase

    // stored channel
    if (burst.g_mode >= 0) begin
      for (int w = 0; w < 240; w++) begin
        table_init[w] = {4'($urandom_range(10)), 4'($urandom_range(10)), pick_complex(burst.g_mode),
                         4'($urandom_range(10)), 4'($urandom_range(10)), pick_complex(burst.g_mode)};
      end
      table_load_node <= burst.node;
      table_load <= 1'b1;
      tick();
      table_load <= 1'b0;
    end
    tick();
    for (int w = 0; w < 240; w++) begin
      stored[w] = ntab[burst.node][w];
      h1_mem[w] = {pick_complex(burst.h1_mode), pick_complex(burst.h1_mode)};
    end

    // expected S
    expected_s_i = 0;
    expected_s_q = 0;
    for (int w = 0; w < 240; w++) begin
      for (int half = 0; half < 2; half++) begin
        longint i1, q1, ig, qg;
        i1 = sx(32'(h1_mem[w][24*half +: 12]), 12);
        q1 = sx(32'(h1_mem[w][24*half+12 +: 12]), 12);
        ig = sx(32'(stored[w][32*half +: 12]), 12);
        qg = sx(32'(stored[w][32*half+12 +: 12]), 12);
        expected_s_i += i1 * ig + q1 * qg;
        expected_s_q += q1 * ig - i1 * qg;
      end
    end

    // probe A, then probe B with the reads and S
    burst_node = burst.node;
    ss_count = 0;
    send_symbol(TYPE_PROBE_A, burst.node, burst.gap_percent);
    idle($urandom_range(16));
    send_symbol(TYPE_PROBE_B, burst.node, burst.gap_percent);
    idle(20);
    if (ss_count != 1) begin
      fail($sformatf("%0d ss_valid pulses in probe B", ss_count));
    end
    for (int w = 0; w < 240; w++) begin
      if (lss[w] != {16'd0, h1_mem[w]}) begin
        fail($sformatf("scratch word %0d holds %h", w, lss[w]));
        break;
      end
    end

    // noise, thresholds and the phase-frame rotation
    case (burst.cs_mode)
      1: begin
        cos_value = 16'd16384;
        sin_value = 16'd0;
      end
      2: begin
        cos_value = 16'h7FFF;
        sin_value = 16'h8000;
      end
      3: begin
        cos_value = 16'($urandom);
        sin_value = 16'($urandom);
      end
      4: begin
        cos_value = 16'd8192;
        sin_value = -16'd8192;
      end
      default: begin
        angle = 6.283185307179586 * real'($urandom_range(65535)) / 65536.0;
        cos_value = 16'($rtoi(16384.0 * $cos(angle)));
        sin_value = 16'($rtoi(-16384.0 * $sin(angle)));
      end
    endcase
    case (burst.noise_mode)
      1: begin
        r_mag_value = {1'b1, 33'({$urandom, $urandom})};
        p_sum_value = 33'({$urandom, $urandom});
      end
      2: begin
        r_mag_value = 34'd0;
        p_sum_value = {33{1'b1}};
      end
      3: begin
        r_mag_value = 34'($urandom);
        p_sum_value = 33'(2 * longint'(r_mag_value) - 1 + longint'($urandom_range(2)));
      end
      default: begin
        r_mag_value = 34'($urandom >> 1);
        p_sum_value = 33'(2 * longint'(r_mag_value) + (longint'($urandom_range(1 << 26)) >> $urandom_range(16)));
      end
    endcase
    cg = sx(32'(cos_value), 16);
    sg = sx(32'(sin_value), 16);

    // update pass: upd_start in s, post_valid in s + 3, cos_g and sin_g valid from s + 5
    expected_fen = {!burst.hold, burst.commit, 1'b1, !burst.hold, burst.commit, 1'b1};
    pass_commit = burst.commit;
    read_count = 0;
    write_count = 0;
    done_count = 0;
    upd_start <= 1'b1;
    in_pass <= 1'b1;
    cos_g <= 16'($urandom);
    sin_g <= 16'($urandom);
    p_sum <= 33'({$urandom, $urandom});
    r_mag <= 34'({$urandom, $urandom});
    tick();
    upd_start <= 1'b0;
    idle(2);
    post_valid <= 1'b1;
    p_sum <= p_sum_value;
    r_mag <= r_mag_value;
    tick();
    post_valid <= 1'b0;
    p_sum <= p_sum_value;
    r_mag <= r_mag_value;

    // the model takes the settings that the pass sampled
    model_noise();
    a = (burst.valid && burst.alpha < 256) ? longint'(burst.alpha) : 256;
    for (int w = 0; w < 240; w++) begin
      for (int half = 0; half < 2; half++) begin
        model_subcarrier(h1_mem[w][24*half +: 24], stored[w][32*half +: 32], cg, sg, a, burst.commit,
                         nt_half, cf_half);
        expected_nt[w][32*half +: 32] = nt_half;
        expected_cf[w][32*half +: 32] = cf_half;
        table_expected[w][32*half +: 32] = {burst.hold ? stored[w][32*half+28 +: 4] : nt_half[31:28],
                                            burst.commit ? nt_half[27:24] : stored[w][32*half+24 +: 4],
                                            nt_half[23:0]};
      end
    end
    tick();
    cos_g <= cos_value;
    sin_g <= sin_value;

    // other nodes' bits move freely, this node's stay
    for (int c = 0; c < 260; c++) begin
      node_hold <= 16'($urandom);
      node_commit <= 16'($urandom);
      node_valid <= 16'($urandom);
      node_hold[burst.node] <= burst.hold;
      node_commit[burst.node] <= burst.commit;
      node_valid[burst.node] <= burst.valid;
      tick();
    end
    in_pass <= 1'b0;

    // register block: VALID set, a taken COMMIT cleared
    node_valid[burst.node] <= 1'b1;
    node_commit[burst.node] <= 1'b0;
    tick();

    if (read_count != 240 || write_count != 240 || done_count != 1) begin
      fail($sformatf("pass made %0d reads, %0d writes, %0d upd_done", read_count, write_count, done_count));
    end
    if (64'(sigma2) != sigma2_model) begin
      fail($sformatf("sigma2 %0d, expected %0d", sigma2, sigma2_model));
    end
    for (int w = 0; w < 240; w++) begin
      if (ntab[burst.node][w] != table_expected[w]) begin
        fail($sformatf("node %0d word %0d stored %h, expected %h", burst.node, w, ntab[burst.node][w],
                       table_expected[w]));
        break;
      end
      if (bcoef[w] != expected_cf[w]) begin
        fail($sformatf("coefficient word %0d %h, expected %h", w, bcoef[w], expected_cf[w]));
        break;
      end
    end

    // payload beats touch nothing
    send_symbol(TYPE_PAYLOAD, burst.node, 0);
    idle(8);
  endtask

  // PROBE B CUT SHORT, NO S AND NO UPDATE
  task automatic cut_probe(input logic [3:0] node);
    burst_node = node;
    ss_count = 0;
    for (int w = 0; w < 240; w++) begin
      h1_mem[w] = pick_complex(0);
    end
    send_symbol(TYPE_PROBE_A, node, 0);
    send_symbol(TYPE_PROBE_B, node, 10, 150);
    idle(30);
    if (ss_count != 0) begin
      fail("ss_valid after a probe B cut short");
    end
  endtask

  // RESET IN THE MIDDLE OF A PASS
  task automatic reset_in_pass();
    burst_node = 4'd4;
    bt_node <= 4'd4;
    read_count = 0;
    write_count = 0;
    upd_start <= 1'b1;
    in_pass <= 1'b1;
    tick();
    upd_start <= 1'b0;
    idle(10);
    rst_n <= 1'b0;
    idle(4);
    in_pass <= 1'b0;
    rst_n <= 1'b1;
    idle(20);
    if (read_count < 8 || write_count != 0) begin
      fail($sformatf("%0d reads and %0d writes before the reset", read_count, write_count));
    end
  endtask

  // WATCHDOG
  initial begin
    #2000000;
    $display("ERROR watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // TESTS
  burst_t bursts [$];

  function automatic burst_t make_burst(input int node, input bit hold, input bit commit, input bit valid,
                                        input int alpha_value, input int h1_mode, input int g_mode,
                                        input int cs_mode, input int noise_mode, input int thresh_mode,
                                        input int gap_percent);
    burst_t burst;
    burst.node = 4'(node);
    burst.hold = hold;
    burst.commit = commit;
    burst.valid = valid;
    burst.alpha = alpha_value;
    burst.h1_mode = h1_mode;
    burst.g_mode = g_mode;
    burst.cs_mode = cs_mode;
    burst.noise_mode = noise_mode;
    burst.thresh_mode = thresh_mode;
    burst.gap_percent = gap_percent;
    return burst;
  endfunction

  initial begin
    for (int node = 0; node < 16; node++) begin
      for (int w = 0; w < 240; w++) begin
        ntab[node][w] = 64'd0;
      end
    end
    for (int w = 0; w < 256; w++) begin
      lss[w] = 64'd0;
      bcoef[w] = 64'd0;
    end

    //                    node hold commit valid alpha h1  g  cs  noise thresh gap
    bursts.push_back(make_burst(3,  0, 0, 0,  64, 0,  0, 0, 0, 0, 0));   // first burst, a = 256
    bursts.push_back(make_burst(3,  0, 0, 1,  64, 0, -1, 0, 0, 0, 20));  // smoothing on the stored G1
    bursts.push_back(make_burst(3,  1, 1, 1,   0, 0, -1, 0, 0, 1, 0));   // alpha 0, hold and commit
    bursts.push_back(make_burst(5,  0, 1, 1, 256, 0,  0, 0, 0, 0, 10));  // alpha 256, commit
    bursts.push_back(make_burst(5,  1, 0, 1, 300, 0, -1, 3, 0, 3, 0));   // alpha 300, any rotation
    bursts.push_back(make_burst(0,  0, 0, 0,  64, 1,  0, 1, 2, 0, 0));   // m = 0 everywhere, largest N
    bursts.push_back(make_burst(15, 0, 0, 1,   0, 0,  3, 1, 0, 0, 0));   // full-scale G kept
    bursts.push_back(make_burst(9,  0, 0, 1,   0, 2,  2, 0, 0, 3, 5));   // small G, W saturates
    bursts.push_back(make_burst(9,  0, 1, 1, 255, 3, -1, 2, 3, 2, 0));   // H2 saturates, TP clamps, N about 0
    bursts.push_back(make_burst(2,  0, 0, 0, 200, 3,  0, 2, 1, 0, 0));   // full-scale H1, G1 saturates, N negative
    bursts.push_back(make_burst(7,  1, 1, 0,  17, 0,  0, 0, 0, 1, 30));  // invalid node with commit
    bursts.push_back(make_burst(7,  0, 0, 1,  17, 0, -1, 4, 0, 0, 30));  // H2 rounding ties
    bursts.push_back(make_burst(11, 0, 0, 1,   0, 4,  4, 1, 0, 0, 0));   // tiny G, exponent below 4

    idle(3);
    rst_n <= 1'b1;
    idle(3);
    foreach (bursts[index]) begin
      run_burst(bursts[index]);
      if (index == 2) begin
        cut_probe(4'd6);
      end
    end
    reset_in_pass();
    run_burst(make_burst(4, 0, 1, 1, 64, 0, 0, 0, 0, 0, 10));

    $display("loading histogram 0 to 10: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", histogram_l[0],
             histogram_l[1], histogram_l[2], histogram_l[3], histogram_l[4], histogram_l[5], histogram_l[6],
             histogram_l[7], histogram_l[8], histogram_l[9], histogram_l[10]);
    $display("m zero %0d, e below 4 %0d, W saturated %0d, H2 saturated %0d, G1 saturated %0d", count_m_zero,
             count_low_exponent, count_w_saturated, count_h2_saturated, count_g1_saturated);
    if (count_m_zero == 0 || count_low_exponent == 0 || count_w_saturated == 0 || count_h2_saturated == 0
        || count_g1_saturated == 0) begin
      fail("a corner case was never reached");
    end
    for (int l = 0; l <= 10; l++) begin
      if (histogram_l[l] == 0) begin
        fail($sformatf("loading %0d never proposed", l));
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
