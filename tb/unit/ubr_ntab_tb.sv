// Unit testbench of the node table: update ports and window against a reference array.
module ubr_ntab_tb;

  localparam int NODES = 16;
  localparam int WORDS = 240;
  localparam int READ_LATENCY = 4;
  localparam int MAX_CYCLES = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rd_req = 1'b0;
  logic [3:0]  rd_node = '0;
  logic [7:0]  rd_word = '0;
  logic [63:0] rd_data;
  logic        wr_req = 1'b0;
  logic [3:0]  wr_node = '0;
  logic [7:0]  wr_word = '0;
  logic [63:0] wr_data = '0;
  logic [5:0]  wr_fen = '0;
  logic        win_req = 1'b0;
  logic        win_we = 1'b0;
  logic [3:0]  win_node = '0;
  logic [7:0]  win_word = '0;
  logic        win_half = 1'b0;
  logic [31:0] win_wdata = '0;
  logic        win_ack;
  logic [31:0] win_rdata;

  ubr_ntab dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_req    (rd_req),
    .rd_node   (rd_node),
    .rd_word   (rd_word),
    .rd_data   (rd_data),
    .wr_req    (wr_req),
    .wr_node   (wr_node),
    .wr_word   (wr_word),
    .wr_data   (wr_data),
    .wr_fen    (wr_fen),
    .win_req   (win_req),
    .win_we    (win_we),
    .win_node  (win_node),
    .win_word  (win_word),
    .win_half  (win_half),
    .win_wdata (win_wdata),
    .win_ack   (win_ack),
    .win_rdata (win_rdata)
  );

  always #4 clk = !clk;

  // REFERENCE
  logic [63:0] table_ref [NODES][WORDS];
  int          cycle = 0;
  int          errors = 0;
  int          update_reads = 0;
  int          window_reads = 0;
  int          window_writes = 0;

  function automatic logic [63:0] field_mask(input logic [5:0] fen);
    return {{4{fen[5]}}, {4{fen[4]}}, {24{fen[3]}}, {4{fen[2]}}, {4{fen[1]}}, {24{fen[0]}}};
  endfunction

  function automatic int pair_of(input logic [7:0] word);
    return int'(word[2:1]);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // Update reads in flight: due cycle and expected word
  int          read_due [$];
  logic [63:0] read_expect [$];
  logic [63:0] rd_hold = '0;
  logic        rd_seen = 1'b0;

  // Window requester
  typedef enum {WIN_IDLE, WIN_WAIT, WIN_ISSUED} win_state_t;
  win_state_t  win_state = WIN_IDLE;
  bit          win_enable = 1'b0;
  bit          win_eager = 1'b0;     // new request already in the ack cycle
  int          win_gap = 0;
  int          win_start = 0;
  int          win_ack_due = -1;
  logic [31:0] win_expect = '0;
  int          win_longest = 0;

  task automatic win_new_request();
    win_req = 1'b1;
    win_we = 1'($urandom_range(0, 1));
    win_node = 4'($urandom_range(0, NODES - 1));
    win_word = 8'($urandom_range(0, WORDS - 1));
    win_half = 1'($urandom_range(0, 1));
    win_wdata = $urandom;
    win_state = WIN_WAIT;
    win_start = cycle;
  endtask

  // One cycle: check the outputs of this cycle, then drive and book this cycle's requests.
  task automatic step(input bit do_rd, input int r_node, input int r_word,
                      input bit do_wr, input int w_node, input int w_word,
                      input logic [63:0] w_data, input logic [5:0] w_fen);
    bit ack_now;
    bit pair_free;

    @(negedge clk);
    cycle++;

    // UPDATE READ RETURN AND HOLD
    if (read_due.size() > 0 && read_due[0] == cycle) begin
      rd_hold = read_expect[0];
      rd_seen = 1'b1;
      void'(read_due.pop_front());
      void'(read_expect.pop_front());
    end
    if (read_due.size() > 0 && read_due[0] < cycle) begin
      fail("read return queue out of order");
    end
    if (rd_seen && rd_data !== rd_hold) begin
      fail($sformatf("rd_data %h, expected %h", rd_data, rd_hold));
    end

    // WINDOW ACK
    ack_now = (win_ack_due == cycle);
    if (win_ack !== ack_now) begin
      fail($sformatf("win_ack %b, expected %b (request from cycle %0d)", win_ack, ack_now, win_start));
    end
    if (ack_now && !win_we && win_rdata !== win_expect) begin
      fail($sformatf("win_rdata %h, expected %h", win_rdata, win_expect));
    end

    // UPDATE PORTS
    rd_req = do_rd;
    rd_node = 4'(r_node);
    rd_word = 8'(r_word);
    wr_req = do_wr;
    wr_node = 4'(w_node);
    wr_word = 8'(w_word);
    wr_data = do_wr ? w_data : 64'($urandom);
    wr_fen = w_fen;
    if (do_rd) begin
      read_due.push_back(cycle + READ_LATENCY);
      read_expect.push_back(table_ref[r_node][r_word]);
      update_reads++;
    end
    if (do_wr) begin
      table_ref[w_node][w_word] = (table_ref[w_node][w_word] & ~field_mask(w_fen)) | (w_data & field_mask(w_fen));
    end

    // WINDOW REQUESTER
    if (ack_now) begin
      win_longest = (cycle - win_start > win_longest) ? cycle - win_start : win_longest;
      win_state = WIN_IDLE;
      win_gap = $urandom_range(0, 3);
      if (win_eager && win_enable) begin
        win_new_request();
      end
    end else if (win_state == WIN_IDLE) begin
      win_req = 1'b0;
      win_node = 4'($urandom);
      win_word = 8'($urandom);
      if (win_enable && win_gap == 0) begin
        win_new_request();
      end else if (win_gap > 0) begin
        win_gap--;
      end
    end

    // The window must start in the first cycle in which its pair is free.
    pair_free = !(do_rd && pair_of(8'(r_word)) == pair_of(win_word))
             && !(do_wr && pair_of(8'(w_word)) == pair_of(win_word));
    if (win_state == WIN_WAIT && !ack_now && pair_free) begin
      if (win_we) begin
        table_ref[win_node][win_word][32 * win_half +: 32] = win_wdata;
        win_ack_due = cycle + 1;
        window_writes++;
      end else begin
        win_expect = table_ref[win_node][win_word][32 * win_half +: 32];
        win_ack_due = cycle + READ_LATENCY;
        window_reads++;
      end
      win_state = WIN_ISSUED;
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // A second word for the write port, on another pair than the read.
  function automatic int other_pair_word(input int word);
    int other;
    do begin
      other = $urandom_range(0, WORDS - 1);
    end while (pair_of(8'(other)) == pair_of(8'(word)));
    return other;
  endfunction

  // Word w of node n must sit in bank w mod 8 at address 30 n + w / 8.
  function automatic logic [63:0] macro_word(input int bank, input int address);
    case (bank)
      0: return dut.u_pair_0.u_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      1: return dut.u_pair_0.u_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      2: return dut.u_pair_1.u_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      3: return dut.u_pair_1.u_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      4: return dut.u_pair_2.u_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      5: return dut.u_pair_2.u_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      6: return dut.u_pair_3.u_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
      default: return dut.u_pair_3.u_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endcase
  endfunction

  task automatic check_striping();
    for (int node = 0; node < NODES; node++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (macro_word(word % 8, 30 * node + word / 8) !== table_ref[node][word]) begin
          fail($sformatf("node %0d word %0d not at bank %0d address %0d", node, word, word % 8,
                         30 * node + word / 8));
        end
      end
    end
  endtask

  // STIMULUS
  initial begin : stimulus
    int node;
    int word;
    int other;
    bit do_rd;
    bit do_wr;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill every word through the write port.
    for (node = 0; node < NODES; node++) begin
      for (word = 0; word < WORDS; word++) begin
        step(1'b0, 0, 0, 1'b1, node, word, random_word(), 6'b111111);
      end
    end

    // Random traffic on both update ports with the window running.
    win_enable = 1'b1;
    for (int n = 0; n < 40000; n++) begin
      win_eager = ($urandom_range(0, 3) == 0);
      do_rd = ($urandom_range(0, 9) < 7);
      do_wr = ($urandom_range(0, 9) < 7);
      word = $urandom_range(0, WORDS - 1);
      other = do_rd ? other_pair_word(word) : $urandom_range(0, WORDS - 1);
      step(do_rd, $urandom_range(0, NODES - 1), word,
           do_wr, $urandom_range(0, NODES - 1), other, random_word(), 6'($urandom));
    end

    // Probe-B reads and update passes: read word w while writing word w - 14 of the node.
    for (int pass = 0; pass < 24; pass++) begin
      logic [5:0] fen;
      node = $urandom_range(0, NODES - 1);
      fen = 6'($urandom) | 6'b001001;
      for (int w = 0; w < WORDS; w++) begin
        step(1'b1, node, w, 1'b0, 0, 0, '0, '0);
      end
      repeat ($urandom_range(0, 20)) step(1'b0, 0, 0, 1'b0, 0, 0, '0, '0);
      for (int t = 0; t < WORDS + 14; t++) begin
        step(t < WORDS, node, (t < WORDS) ? t : 0,
             t >= 14, node, (t >= 14) ? t - 14 : 0, random_word(), fen);
      end
      repeat ($urandom_range(0, 20)) step(1'b0, 0, 0, 1'b0, 0, 0, '0, '0);
    end

    // Quiet end: drain the window and the reads.
    win_enable = 1'b0;
    repeat (20) step(1'b0, 0, 0, 1'b0, 0, 0, '0, '0);
    check_striping();

    if (update_reads < 10000 || window_reads < 1000 || window_writes < 1000) begin
      fail($sformatf("too little traffic: %0d update reads, %0d window reads, %0d window writes",
                     update_reads, window_reads, window_writes));
    end
    if (read_due.size() != 0 || win_state != WIN_IDLE) begin
      fail("requests left open at the end");
    end
    $display("%0d cycles, %0d update reads, %0d window reads, %0d window writes, longest window %0d cycles",
             cycle, update_reads, window_reads, window_writes, win_longest);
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
    repeat (MAX_CYCLES) @(posedge clk);
    $display("watchdog: no end after %0d cycles", MAX_CYCLES);
    $display("UNIT FAIL");
    $finish;
  end

endmodule
