// Unit testbench for both equalizer lanes against a bit-true model.
module ubr_lane_tb;

  import ubr_pkg::*;

  localparam int BEATS_TO_SEND = 20000;
  localparam int WATCHDOG = 200000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT SIGNALS
  logic        bt_valid;
  logic [7:0]  bt_idx;
  logic [47:0] bt_data;
  logic [8:0]  bt_tag;
  logic [63:0] bc_rdata;
  logic [15:0] theta;
  logic [19:0] phi;
  logic [1:0]  z_valid;
  logic [31:0] z_data [2];
  logic [8:0]  z_tag [2];
  logic [1:0]  pe_valid;
  logic [1:0]  pe_last;
  logic [33:0] pe_i [2];
  logic [33:0] pe_q [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_dut
    ubr_lane #(.LANE(lane)) dut (
      .clk      (clk),
      .rst_n    (rst_n),
      .bt_valid (bt_valid),
      .bt_idx   (bt_idx),
      .bt_y     (bt_data[24*lane +: 24]),
      .bt_tag   (bt_tag),
      .bc_rdata (bc_rdata[32*lane +: 32]),
      .theta    (theta),
      .phi      (phi),
      .z_valid  (z_valid[lane]),
      .z_data   (z_data[lane]),
      .z_tag    (z_tag[lane]),
      .pe_valid (pe_valid[lane]),
      .pe_last  (pe_last[lane]),
      .pe_i     (pe_i[lane]),
      .pe_q     (pe_q[lane])
    );
  end

  // BIT-TRUE MODEL
  function automatic longint rshift(input longint x, input int s);
    return x >>> s;
  endfunction

  function automatic longint rnd(input longint x, input int s);
    if (s == 0) begin
      return x;
    end
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(input longint x, input int n);
    longint top;
    longint bottom;
    top = (longint'(1) <<< (n - 1)) - 1;
    bottom = -(longint'(1) <<< (n - 1));
    if (x > top) begin
      return top;
    end
    if (x < bottom) begin
      return bottom;
    end
    return x;
  endfunction

  function automatic longint atan_table(input int i);
    int table_values [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
    return longint'(table_values[i]);
  endfunction

  function automatic longint signed16(input longint x);
    return longint'($signed(16'(x)));
  endfunction

  task automatic rot_model(input longint vi, input longint vq, input longint angle, input int n,
                           output longint oi, output longint oq);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    logic [15:0] a;
    a = 16'(angle);
    x = vi * 4;
    y = vq * 4;
    z = signed16(angle);
    if (a[15:14] == 2'b01 || a[15:14] == 2'b10) begin
      x = -x;
      y = -y;
      z = signed16(angle - 32768);
    end
    for (int i = 0; i <= 13; i++) begin
      if (z >= 0) begin
        x_next = x - rshift(y, i);
        y_next = y + rshift(x, i);
        z = z - atan_table(i);
      end else begin
        x_next = x + rshift(y, i);
        y_next = y - rshift(x, i);
        z = z + atan_table(i);
      end
      x = x_next;
      y = y_next;
    end
    oi = sat(rnd(x * 39797, 18), n);
    oq = sat(rnd(y * 39797, 18), n);
  endtask

  function automatic longint decide(input longint z, input int m);
    longint step;
    longint index;
    if (m == 0) begin
      return 0;
    end
    step = 2048 >> m;
    index = rshift(z + 1024, 11 - m);
    if (index < 0) begin
      index = 0;
    end
    if (index > (1 << m) - 1) begin
      index = (1 << m) - 1;
    end
    return -1024 + step / 2 + index * step;
  endfunction

  typedef struct {
    longint      due;
    logic [31:0] data;
    logic [8:0]  tag;
    logic [33:0] error_i;
    logic [33:0] error_q;
  } expect_t;

  expect_t expected [2][$];

  task automatic model_beat(input int lane, input longint now, input logic [7:0] idx, input logic [23:0] y,
                            input logic [8:0] tag, input logic [31:0] coef, input logic [15:0] th,
                            input logic [19:0] ph);
    longint y_i;
    longint y_q;
    longint w_i;
    longint w_q;
    longint z0_i;
    longint z0_q;
    longint k;
    longint ramp;
    longint angle;
    longint r_i;
    longint r_q;
    longint z_i;
    longint z_q;
    longint b;
    longint d_i;
    longint d_q;
    expect_t item;
    y_i = longint'($signed(y[11:0]));
    y_q = longint'($signed(y[23:12]));
    w_i = longint'($signed(coef[13:0]));
    w_q = longint'($signed(coef[27:14]));
    z0_i = sat(rnd(w_i * y_i - w_q * y_q, 10), 16);
    z0_q = sat(rnd(w_i * y_q + w_q * y_i, 10), 16);
    k = 16 + 2 * longint'(idx) + longint'(lane);
    ramp = signed16(rshift(longint'($signed(ph)) * (k - 256) + 8, 4));
    angle = -(signed16(longint'(th)) + ramp);
    rot_model(z0_i, z0_q, angle, 16, r_i, r_q);
    z_i = sat(r_i, 14);
    z_q = sat(r_q, 14);
    b = longint'(coef[31:28]);
    if (b > 10) begin
      b = 10;
    end
    d_i = decide(z_i, int'((b + 1) / 2));
    d_q = decide(z_q, int'(b / 2));
    item.due = now + longint'(LAT_LANE);
    item.data = {coef[31:28], 14'(z_q), 14'(z_i)};
    item.tag = tag;
    item.error_i = 34'(z_i * d_i + z_q * d_q);
    item.error_q = 34'(z_q * d_i - z_i * d_q);
    expected[lane].push_back(item);
  endtask

  // STIMULUS
  longint cycle = 0;
  int sent = 0;
  int checked = 0;
  int errors = 0;
  int saturated = 0;
  logic [63:0] coef_pipe [LAT_BCOEF_READ+1];

  // Most values keep Z near the constellation, the rest reach the extremes.
  function automatic logic [13:0] random_coef_part();
    case ($urandom_range(0, 9))
      0: return 14'h1fff;
      1: return 14'h2000;
      2: return 14'($urandom);
      default: return 14'($signed(11'($urandom)));
    endcase
  endfunction

  function automatic logic [11:0] random_sample_part();
    case ($urandom_range(0, 9))
      0: return 12'h7ff;
      1: return 12'h800;
      2: return 12'($urandom);
      default: return 12'($signed(11'($urandom)));
    endcase
  endfunction

  function automatic logic [3:0] random_loading();
    if ($urandom_range(0, 15) == 0) begin
      return 4'($urandom_range(11, 15));
    end
    return 4'($urandom_range(0, 10));
  endfunction

  function automatic logic [31:0] random_coef_word();
    return {random_loading(), random_coef_part(), random_coef_part()};
  endfunction

  initial begin
    bt_valid = 1'b0;
    bt_idx = '0;
    bt_data = '0;
    bt_tag = '0;
    bc_rdata = '0;
    theta = '0;
    phi = '0;
    for (int stage = 0; stage <= LAT_BCOEF_READ; stage++) begin
      coef_pipe[stage] = '0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    while (sent < BEATS_TO_SEND) begin
      @(posedge clk);
      #1;
      cycle++;
      for (int stage = LAT_BCOEF_READ; stage > 0; stage--) begin
        coef_pipe[stage] = coef_pipe[stage-1];
      end
      bc_rdata = coef_pipe[LAT_BCOEF_READ];
      bt_valid = $urandom_range(0, 9) < 7;
      bt_idx = 8'($urandom_range(0, BEATS - 1));
      bt_data = {random_sample_part(), random_sample_part(), random_sample_part(), random_sample_part()};
      bt_tag = 9'($urandom);
      theta = 16'($urandom);
      phi = ($urandom_range(0, 3) == 0) ? 20'($urandom) : 20'($signed(15'($urandom)));
      coef_pipe[0] = bt_valid ? {random_coef_word(), random_coef_word()} : 64'($urandom);
      if (bt_valid) begin
        for (int lane = 0; lane < 2; lane++) begin
          model_beat(lane, cycle, bt_idx, bt_data[24*lane +: 24], bt_tag, coef_pipe[0][32*lane +: 32], theta, phi);
        end
        sent++;
      end
    end
    @(posedge clk);
    #1;
    cycle++;
    bt_valid = 1'b0;
    for (int stage = LAT_BCOEF_READ; stage > 0; stage--) begin
      coef_pipe[stage] = coef_pipe[stage-1];
    end
    bc_rdata = coef_pipe[LAT_BCOEF_READ];
    coef_pipe[0] = '0;
    repeat (LAT_LANE + 4) begin
      @(posedge clk);
      #1;
      cycle++;
      for (int stage = LAT_BCOEF_READ; stage > 0; stage--) begin
        coef_pipe[stage] = coef_pipe[stage-1];
      end
      bc_rdata = coef_pipe[LAT_BCOEF_READ];
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (expected[lane].size() != 0) begin
        $display("lane %0d: %0d beats never came out", lane, expected[lane].size());
        errors++;
      end
    end
    $display("beats sent %0d, outputs checked %0d, saturated parts %0d, errors %0d", sent, checked, saturated, errors);
    if (errors == 0 && checked == 2 * BEATS_TO_SEND) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // CHECKER
  // Outputs are sampled just before the edge that follows the cycle they are valid in.
  always @(negedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (expected[lane].size() != 0 && expected[lane][0].due == cycle && !z_valid[lane]) begin
          $display("cycle %0d lane %0d: missing output", cycle, lane);
          errors++;
          void'(expected[lane].pop_front());
        end
        if (z_valid[lane] || pe_valid[lane]) begin
          if (expected[lane].size() == 0) begin
            $display("cycle %0d lane %0d: unexpected output", cycle, lane);
            errors++;
          end else begin
            expect_t item;
            item = expected[lane].pop_front();
            checked++;
            if (z_data[lane][13:0] == 14'h1fff || z_data[lane][13:0] == 14'h2000) begin
              saturated++;
            end
            if (item.due != cycle || !z_valid[lane] || !pe_valid[lane] || z_data[lane] !== item.data
                || z_tag[lane] !== item.tag || pe_last[lane] !== item.tag[8]
                || pe_i[lane] !== item.error_i || pe_q[lane] !== item.error_q) begin
              if (errors < 10) begin
                $display("cycle %0d lane %0d due %0d: z %h/%h tag %h/%h pe %h %h / %h %h", cycle, lane, item.due,
                         z_data[lane], item.data, z_tag[lane], item.tag, pe_i[lane], pe_q[lane],
                         item.error_i, item.error_q);
              end
              errors++;
            end
          end
        end
      end
    end
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
