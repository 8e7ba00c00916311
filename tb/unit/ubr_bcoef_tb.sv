// Unit testbench of the coefficient bank and the LS scratch bank against reference arrays.
module ubr_bcoef_tb;

  localparam int WORDS = 256;
  localparam int READ_LATENCY = 3;
  localparam int MAX_CYCLES = 100000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // COEFFICIENT BANK
  logic        pr_req = 1'b0;
  logic        pr_we = 1'b0;
  logic [7:0]  pr_addr = '0;
  logic [63:0] pr_wdata = '0;
  logic        cf_req = 1'b0;
  logic [7:0]  cf_addr = '0;
  logic [63:0] cf_wdata = '0;
  logic        pl_req = 1'b0;
  logic [7:0]  pl_addr = '0;
  logic [63:0] bc_rdata;

  ubr_bcoef u_bcoef (
    .clk      (clk),
    .rst_n    (rst_n),
    .pr_req   (pr_req),
    .pr_we    (pr_we),
    .pr_addr  (pr_addr),
    .pr_wdata (pr_wdata),
    .cf_req   (cf_req),
    .cf_addr  (cf_addr),
    .cf_wdata (cf_wdata),
    .pl_req   (pl_req),
    .pl_addr  (pl_addr),
    .rdata    (bc_rdata)
  );

  // LS SCRATCH BANK
  logic        ls_req = 1'b0;
  logic        ls_we = 1'b0;
  logic [7:0]  ls_addr = '0;
  logic [63:0] ls_wdata = '0;
  logic [63:0] ls_rdata;

  ubr_lss u_lss (
    .clk   (clk),
    .rst_n (rst_n),
    .req   (ls_req),
    .we    (ls_we),
    .addr  (ls_addr),
    .wdata (ls_wdata),
    .rdata (ls_rdata)
  );

  always #4 clk = !clk;

  // REFERENCE
  typedef enum {IDLE, UPDATE_WRITE, PROBE_WRITE, PROBE_READ, PAYLOAD_READ} user_t;

  logic [63:0] bc_ref [WORDS];
  logic [63:0] ls_ref [WORDS];
  int          cycle = 0;
  int          errors = 0;
  int          bc_reads = 0;
  int          ls_reads = 0;

  int          bc_due [$];
  logic [63:0] bc_expect [$];
  logic [63:0] bc_hold = '0;
  logic        bc_seen = 1'b0;
  int          ls_due [$];
  logic [63:0] ls_expect [$];
  logic [63:0] ls_hold = '0;
  logic        ls_seen = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // One cycle: check the outputs of this cycle, then drive and book this cycle's requests.
  task automatic step(input user_t user, input int bc_word, input bit ls_access, input bit ls_write,
                      input int ls_word);
    logic [63:0] data;

    @(negedge clk);
    cycle++;

    // READ RETURNS AND HOLD
    if (bc_due.size() > 0 && bc_due[0] == cycle) begin
      bc_hold = bc_expect.pop_front();
      bc_seen = 1'b1;
      void'(bc_due.pop_front());
    end
    if (bc_seen && bc_rdata !== bc_hold) begin
      fail($sformatf("coefficient rdata %h, expected %h", bc_rdata, bc_hold));
    end
    if (ls_due.size() > 0 && ls_due[0] == cycle) begin
      ls_hold = ls_expect.pop_front();
      ls_seen = 1'b1;
      void'(ls_due.pop_front());
    end
    if (ls_seen && ls_rdata !== ls_hold) begin
      fail($sformatf("scratch rdata %h, expected %h", ls_rdata, ls_hold));
    end

    // COEFFICIENT USERS, NEVER TWO AT ONCE
    // Idle users carry random addresses and data, which must not leak through.
    cf_req = (user == UPDATE_WRITE);
    cf_addr = cf_req ? 8'(bc_word) : 8'($urandom);
    cf_wdata = random_word();
    pr_req = (user == PROBE_WRITE || user == PROBE_READ);
    pr_we = pr_req ? (user == PROBE_WRITE) : 1'($urandom);
    pr_addr = pr_req ? 8'(bc_word) : 8'($urandom);
    pr_wdata = random_word();
    pl_req = (user == PAYLOAD_READ);
    pl_addr = pl_req ? 8'(bc_word) : 8'($urandom);
    if (user == UPDATE_WRITE) begin
      bc_ref[bc_word] = cf_wdata;
    end
    if (user == PROBE_WRITE) begin
      bc_ref[bc_word] = pr_wdata;
    end
    if (user == PROBE_READ || user == PAYLOAD_READ) begin
      bc_due.push_back(cycle + READ_LATENCY);
      bc_expect.push_back(bc_ref[bc_word]);
      bc_reads++;
    end

    // SCRATCH
    data = random_word();
    ls_req = ls_access;
    ls_we = ls_access ? ls_write : 1'($urandom);
    ls_addr = ls_access ? 8'(ls_word) : 8'($urandom);
    ls_wdata = data;
    if (ls_access && ls_write) begin
      ls_ref[ls_word] = data;
    end
    if (ls_access && !ls_write) begin
      ls_due.push_back(cycle + READ_LATENCY);
      ls_expect.push_back(ls_ref[ls_word]);
      ls_reads++;
    end
  endtask

  // STIMULUS
  initial begin : stimulus
    user_t user;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill both banks.
    for (int word = 0; word < WORDS; word++) begin
      step(UPDATE_WRITE, word, 1'b1, 1'b1, word);
    end

    // Burst order: probe A writes, probe B reads, the update writes, payload reads.
    for (int burst = 0; burst < 8; burst++) begin
      for (int word = 0; word < 240; word++) begin
        step(PROBE_WRITE, word, 1'b0, 1'b0, 0);
      end
      for (int word = 0; word < 240; word++) begin
        step(PROBE_READ, word, 1'b1, 1'b1, word);
      end
      for (int word = 0; word < 240 + 3; word++) begin
        step(word >= 3 ? UPDATE_WRITE : IDLE, word - 3, word < 240, 1'b0, word);
      end
      for (int symbol = 0; symbol < 3; symbol++) begin
        for (int word = 0; word < 240; word++) begin
          step(PAYLOAD_READ, word, 1'b0, 1'b0, 0);
        end
      end
    end

    // Random single users with idle cycles, so that holding is checked too.
    for (int n = 0; n < 20000; n++) begin
      user = user_t'($urandom_range(0, 4));
      step(user, $urandom_range(0, WORDS - 1), 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)),
           $urandom_range(0, WORDS - 1));
    end

    repeat (10) step(IDLE, 0, 1'b0, 1'b0, 0);

    if (bc_reads < 10000 || ls_reads < 5000) begin
      fail($sformatf("too little traffic: %0d coefficient reads, %0d scratch reads", bc_reads, ls_reads));
    end
    if (bc_due.size() != 0 || ls_due.size() != 0) begin
      fail("reads left open at the end");
    end
    $display("%0d cycles, %0d coefficient reads, %0d scratch reads", cycle, bc_reads, ls_reads);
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
