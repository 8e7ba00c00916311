// Unit testbench for the rotating and vectoring CORDICs against a bit-true reference and each other.
module ubr_cordic_tb;

  import ubr_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam int VECTORS = 20000;
  localparam int COMPARED = 20000;        // random vectors through both vectoring CORDICs
  localparam int LAT_VEC_ITER = 20;       // iterated vectoring CORDIC, request to angle

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #5 clk = ~clk;

  // REFERENCE
  function automatic longint atan_table(input int iteration);
    int table_values [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
    return longint'(table_values[iteration]);
  endfunction

  function automatic longint atan20_table(input int iteration);
    int table_values [18] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10,
                              5, 3, 1};
    return longint'(table_values[iteration]);
  endfunction

  function automatic longint wrap16(input longint value);
    return longint'(shortint'(value));
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic void rot_ref(input longint vi, input longint vq, input longint angle, input int width,
                                  output longint oi, output longint oq);
    longint x = vi * 4;
    longint y = vq * 4;
    longint z = wrap16(angle);
    longint xn;
    logic [15:0] a = 16'(angle);
    if (a[15:14] == 2'b01 || a[15:14] == 2'b10) begin
      x = -x;
      y = -y;
      z = wrap16(z - 32768);
    end
    for (int i = 0; i < 14; i++) begin
      if (z >= 0) begin
        xn = x - (y >>> i);
        y = y + (x >>> i);
        z = wrap16(z - atan_table(i));
      end else begin
        xn = x + (y >>> i);
        y = y - (x >>> i);
        z = wrap16(z + atan_table(i));
      end
      x = xn;
    end
    oi = sat(rnd(x * 39797, 18), width);
    oq = sat(rnd(y * 39797, 18), width);
  endfunction

  function automatic void vec_ref(input longint big_x, input longint big_y,
                                  output longint angle, output longint mag, output longint u_out, output longint v_out);
    int s = 12;
    longint x;
    longint y;
    longint u = 9949;
    longint v = 0;
    longint z = 0;
    longint xn;
    longint un;
    for (int candidate = 12; candidate >= 0; candidate--) begin
      longint xs = big_x >>> candidate;
      longint ys = big_y >>> candidate;
      if (xs >= -(64'sd1 <<< 21) && xs < (64'sd1 <<< 21) && ys >= -(64'sd1 <<< 21) && ys < (64'sd1 <<< 21)) begin
        s = candidate;
      end
    end
    x = big_x >>> s;
    y = big_y >>> s;
    if (x < 0) begin
      x = -x;
      y = -y;
      u = -u;
      v = -v;
      z = 524288;
    end
    for (int i = 0; i < 18; i++) begin
      if (y >= 0) begin
        xn = x + (y >>> i);
        y = y - (x >>> i);
        un = u + (v >>> i);
        v = v - (u >>> i);
        z = z + atan20_table(i);
      end else begin
        xn = x - (y >>> i);
        y = y + (x >>> i);
        un = u - (v >>> i);
        v = v + (u >>> i);
        z = z - atan20_table(i);
      end
      x = xn;
      u = un;
    end
    angle = z & 64'hFFFFF;
    mag = ((x * 39797) >>> 16) <<< s;
    u_out = u & 64'hFFFF;
    v_out = v & 64'hFFFF;
  endfunction

  function automatic longint sext(input longint value, input int bits);
    return (value <<< (64 - bits)) >>> (64 - bits);
  endfunction

  // DEVICES UNDER TEST
  logic        rot_in_valid = 1'b0;
  logic [15:0] rot_in_i = '0;
  logic [15:0] rot_in_q = '0;
  logic [15:0] rot_in_angle = '0;
  logic        rot12_out_valid;
  logic [11:0] rot12_out_i;
  logic [11:0] rot12_out_q;
  logic        rot16_out_valid;
  logic [15:0] rot16_out_i;
  logic [15:0] rot16_out_q;

  ubr_cordic_rot #(.WIDTH(12)) u_rot12 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rot_in_valid),
    .in_i      (rot_in_i[11:0]),
    .in_q      (rot_in_q[11:0]),
    .in_angle  (rot_in_angle),
    .out_valid (rot12_out_valid),
    .out_i     (rot12_out_i),
    .out_q     (rot12_out_q)
  );

  ubr_cordic_rot #(.WIDTH(16)) u_rot16 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (rot_in_valid),
    .in_i      (rot_in_i),
    .in_q      (rot_in_q),
    .in_angle  (rot_in_angle),
    .out_valid (rot16_out_valid),
    .out_i     (rot16_out_i),
    .out_q     (rot16_out_q)
  );

  logic        vec_in_valid = 1'b0;
  logic [33:0] vec_in_x = '0;
  logic [33:0] vec_in_y = '0;
  logic        vec_out_valid;
  logic [19:0] vec_out_angle;
  logic [33:0] vec_out_mag;
  logic [15:0] vec_out_u;
  logic [15:0] vec_out_v;

  ubr_cordic_vec u_vec (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (vec_in_valid),
    .in_x      (vec_in_x),
    .in_y      (vec_in_y),
    .out_valid (vec_out_valid),
    .out_angle (vec_out_angle),
    .out_mag   (vec_out_mag),
    .out_u     (vec_out_u),
    .out_v     (vec_out_v)
  );

  logic        iter_in_valid = 1'b0;
  logic        iter_busy;
  logic        iter_out_valid;
  logic [19:0] iter_out_angle;

  ubr_cordic_vec_iter u_vec_iter (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (iter_in_valid),
    .in_x      (vec_in_x),
    .in_y      (vec_in_y),
    .busy      (iter_busy),
    .out_valid (iter_out_valid),
    .out_angle (iter_out_angle)
  );

  // SCOREBOARD
  typedef struct {
    longint cycle;
    longint a;
    longint b;
    longint angle;
  } entry_t;

  entry_t rot_queue [$];
  entry_t vec_queue [$];
  entry_t iter_queue [$];
  longint pipe_angles [$];
  int rot_checked = 0;
  int vec_checked = 0;
  int iter_sent = 0;
  int iter_checked = 0;
  real rot12_worst = 0.0;
  real rot16_worst = 0.0;
  real angle_worst = 0.0;
  real mag_worst = 0.0;
  real follower_worst = 0.0;

  function automatic real wrap_real(input real value);
    real result = value;
    while (result > 524288.0) result -= 1048576.0;
    while (result < -524288.0) result += 1048576.0;
    return result;
  endfunction

  function automatic real absolute(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (rot_in_valid) begin
      rot_queue.push_back('{cycle, sext(longint'(rot_in_i), 16), sext(longint'(rot_in_q), 16), longint'(rot_in_angle)});
    end
    // A vectoring entry's angle field marks a request that the iterated unit took too.
    if (vec_in_valid) begin
      vec_queue.push_back('{cycle, sext(longint'(vec_in_x), 34), sext(longint'(vec_in_y), 34), longint'(iter_in_valid)});
    end
    if (iter_in_valid) begin
      iter_queue.push_back('{cycle, sext(longint'(vec_in_x), 34), sext(longint'(vec_in_y), 34), 0});
    end

    // ROTATING OUTPUTS
    if (rot12_out_valid != rot16_out_valid) begin
      $display("ERROR rot: valid mismatch between widths at cycle %0d", cycle);
      errors++;
    end
    if (rot12_out_valid) begin
      entry_t item;
      longint ei12;
      longint eq12;
      longint ei16;
      longint eq16;
      longint vi12;
      longint vq12;
      real turn;
      real ideal_i;
      real ideal_q;
      if (rot_queue.size() == 0) begin
        $display("ERROR rot: output without input at cycle %0d", cycle);
        errors++;
      end else begin
        item = rot_queue.pop_front();
        if (cycle - item.cycle != longint'(LAT_ROT)) begin
          $display("ERROR rot: latency %0d", cycle - item.cycle);
          errors++;
        end
        vi12 = sext(item.a, 12);
        vq12 = sext(item.b, 12);
        rot_ref(vi12, vq12, item.angle, 12, ei12, eq12);
        rot_ref(item.a, item.b, item.angle, 16, ei16, eq16);
        if (sext(longint'(rot12_out_i), 12) != ei12 || sext(longint'(rot12_out_q), 12) != eq12) begin
          $display("ERROR rot12: in (%0d,%0d) angle %0d got (%0d,%0d) expected (%0d,%0d)", vi12, vq12, item.angle,
                   sext(longint'(rot12_out_i), 12), sext(longint'(rot12_out_q), 12), ei12, eq12);
          errors++;
        end
        if (sext(longint'(rot16_out_i), 16) != ei16 || sext(longint'(rot16_out_q), 16) != eq16) begin
          $display("ERROR rot16: in (%0d,%0d) angle %0d got (%0d,%0d) expected (%0d,%0d)", item.a, item.b, item.angle,
                   sext(longint'(rot16_out_i), 16), sext(longint'(rot16_out_q), 16), ei16, eq16);
          errors++;
        end

        // Error against exact arithmetic, only where the result does not clip.
        turn = real'(item.angle) * 2.0 * PI / 65536.0;
        ideal_i = real'(vi12) * $cos(turn) - real'(vq12) * $sin(turn);
        ideal_q = real'(vi12) * $sin(turn) + real'(vq12) * $cos(turn);
        if (absolute(ideal_i) < 2040.0 && absolute(ideal_q) < 2040.0) begin
          if (absolute(real'(ei12) - ideal_i) > rot12_worst) rot12_worst = absolute(real'(ei12) - ideal_i);
          if (absolute(real'(eq12) - ideal_q) > rot12_worst) rot12_worst = absolute(real'(eq12) - ideal_q);
        end
        ideal_i = real'(item.a) * $cos(turn) - real'(item.b) * $sin(turn);
        ideal_q = real'(item.a) * $sin(turn) + real'(item.b) * $cos(turn);
        if (absolute(ideal_i) < 32700.0 && absolute(ideal_q) < 32700.0) begin
          if (absolute(real'(ei16) - ideal_i) > rot16_worst) rot16_worst = absolute(real'(ei16) - ideal_i);
          if (absolute(real'(eq16) - ideal_q) > rot16_worst) rot16_worst = absolute(real'(eq16) - ideal_q);
        end
        rot_checked++;
      end
    end

    // VECTORING OUTPUTS
    if (vec_out_valid) begin
      entry_t item;
      longint angle;
      longint mag;
      longint u;
      longint v;
      real exact_angle;
      real exact_mag;
      real error;
      if (vec_queue.size() == 0) begin
        $display("ERROR vec: output without input at cycle %0d", cycle);
        errors++;
      end else begin
        item = vec_queue.pop_front();
        if (cycle - item.cycle != longint'(LAT_VEC)) begin
          $display("ERROR vec: latency %0d", cycle - item.cycle);
          errors++;
        end
        vec_ref(item.a, item.b, angle, mag, u, v);
        if (longint'(vec_out_angle) != angle || longint'(vec_out_mag) != mag ||
            longint'(vec_out_u) != u || longint'(vec_out_v) != v) begin
          $display("ERROR vec: in (%0d,%0d) got angle %0d mag %0d u %0d v %0d expected %0d %0d %0d %0d",
                   item.a, item.b, vec_out_angle, vec_out_mag, vec_out_u, vec_out_v, angle, mag, u, v);
          errors++;
        end

        // Error against exact arithmetic for vectors that are not tiny.
        exact_mag = $sqrt(real'(item.a) * real'(item.a) + real'(item.b) * real'(item.b));
        if (exact_mag > 1.0e5) begin
          exact_angle = $atan2(real'(item.b), real'(item.a)) * 524288.0 / PI;
          error = absolute(wrap_real(real'(sext(angle, 20)) - exact_angle));
          if (error > angle_worst) angle_worst = error;
          error = absolute(real'(mag) / exact_mag - 1.0);
          if (error > mag_worst) mag_worst = error;
          exact_angle = exact_angle * PI / 524288.0;
          error = absolute(real'(sext(u, 16)) - 16384.0 * $cos(exact_angle));
          if (error > follower_worst) follower_worst = error;
          error = absolute(real'(sext(v, 16)) + 16384.0 * $sin(exact_angle));
          if (error > follower_worst) follower_worst = error;
        end
        if (item.angle != 0) begin
          pipe_angles.push_back(longint'(vec_out_angle));
        end
        vec_checked++;
      end
    end

    // ITERATED OUTPUTS
    // The angle must equal the pipelined unit's, which the reference has checked above.
    if (iter_in_valid && iter_busy) begin
      $display("ERROR iter: request while busy at cycle %0d", cycle);
      errors++;
    end
    if (iter_out_valid) begin
      entry_t item;
      longint pipe_angle;
      longint angle;
      longint mag;
      longint u;
      longint v;
      if (iter_queue.size() == 0 || pipe_angles.size() == 0) begin
        $display("ERROR iter: output without input at cycle %0d", cycle);
        errors++;
      end else begin
        item = iter_queue.pop_front();
        pipe_angle = pipe_angles.pop_front();
        if (cycle - item.cycle != longint'(LAT_VEC_ITER)) begin
          $display("ERROR iter: latency %0d", cycle - item.cycle);
          errors++;
        end
        vec_ref(item.a, item.b, angle, mag, u, v);
        if (longint'(iter_out_angle) != pipe_angle || pipe_angle != angle) begin
          $display("ERROR iter: in (%0d,%0d) got angle %0d, pipelined %0d, reference %0d",
                   item.a, item.b, iter_out_angle, pipe_angle, angle);
          errors++;
        end
        iter_checked++;
      end
    end
  end

  // STIMULUS
  function automatic longint random_signed(input int bits);
    longint value = {$urandom(), $urandom()};
    int width = 1 + ($urandom() % bits);
    return sext(value, width);
  endfunction

  longint rot_corner_values [8] = '{0, 1, -1, 2047, -2048, -2047, 1000, -1000};
  longint vec_corner_values [10] = '{0, 1, -1, (64'sd1 <<< 33) - 1, -(64'sd1 <<< 33), (64'sd1 <<< 21) - 1,
                                     -(64'sd1 <<< 21), 64'sd1 <<< 21, -(64'sd1 <<< 21) - 1, 12345678};
  longint iter_corner_values [$] = '{0, 1, -1, 2, -2, 12345678, -12345678, (64'sd1 <<< 33) - 1, -(64'sd1 <<< 33)};
  logic random_phase = 1'b0;
  logic [15:0] corner_angles [12] = '{16'h0000, 16'h4000, 16'h8000, 16'hC000, 16'h3FFF, 16'h7FFF,
                                      16'hBFFF, 16'hFFFF, 16'h2000, 16'h6000, 16'hA000, 16'hE000};

  task automatic send_rot(input longint vi, input longint vq, input logic [15:0] angle);
    @(negedge clk);
    rot_in_valid = 1'b1;
    rot_in_i = 16'(vi);
    rot_in_q = 16'(vq);
    rot_in_angle = angle;
    vec_in_valid = 1'b0;
  endtask

  task automatic send_vec(input longint x, input longint y);
    @(negedge clk);
    vec_in_valid = 1'b1;
    vec_in_x = 34'(x);
    vec_in_y = 34'(y);
    rot_in_valid = 1'b0;
  endtask

  // Waits until the iterated unit is free, sometimes a few cycles more, with noise on the inputs.
  task automatic send_iter(input longint x, input longint y);
    @(negedge clk);
    rot_in_valid = 1'b0;
    vec_in_valid = 1'b0;
    iter_in_valid = 1'b0;
    while (iter_busy || $urandom() % 4 == 0) begin
      vec_in_x = 34'({$urandom(), $urandom()});
      vec_in_y = 34'({$urandom(), $urandom()});
      @(negedge clk);
    end
    vec_in_valid = 1'b1;
    iter_in_valid = 1'b1;
    vec_in_x = 34'(x);
    vec_in_y = 34'(y);
    iter_sent++;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rot_in_valid = 1'b0;
      vec_in_valid = 1'b0;
      iter_in_valid = 1'b0;
      rot_in_i = 16'($urandom());
      vec_in_x = 34'({$urandom(), $urandom()});
    end
  endtask

  initial begin
    if (LAT_VEC != 10) begin
      $display("ERROR vec: LAT_VEC is %0d, not 10", LAT_VEC);
      errors++;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Corner values at every quadrant boundary, 12-bit and 16-bit full scale
    foreach (rot_corner_values[a]) begin
      foreach (rot_corner_values[b]) begin
        foreach (corner_angles[c]) begin
          send_rot(rot_corner_values[a], rot_corner_values[b], corner_angles[c]);
          send_rot(rot_corner_values[a] * 16 + 15, rot_corner_values[b] * 16, corner_angles[c]);
        end
      end
    end
    send_rot(-32768, -32768, 16'h2000);
    send_rot(32767, 32767, 16'h2000);
    send_rot(-32768, 32767, 16'h6000);

    foreach (vec_corner_values[a]) begin
      foreach (vec_corner_values[b]) begin
        send_vec(vec_corner_values[a], vec_corner_values[b]);
      end
    end

    // Random vectors, mostly back to back with the odd gap
    for (int n = 0; n < VECTORS; n++) begin
      @(negedge clk);
      rot_in_valid = 1'b1;
      rot_in_i = 16'(random_signed(16));
      rot_in_q = 16'(random_signed(16));
      rot_in_angle = 16'($urandom());
      vec_in_valid = 1'b1;
      vec_in_x = 34'(random_signed(34));
      vec_in_y = 34'(random_signed(34));
      if ($urandom() % 8 == 0) idle($urandom() % 3);
    end

    idle(20);

    // Iterated against pipelined, on both sides of every normalizing shift, then random vectors
    for (int shift = 0; shift < 12; shift++) begin
      iter_corner_values.push_back((64'sd1 <<< (21 + shift)) - 1);
      iter_corner_values.push_back(64'sd1 <<< (21 + shift));
      iter_corner_values.push_back(-(64'sd1 <<< (21 + shift)));
      iter_corner_values.push_back(-(64'sd1 <<< (21 + shift)) - 1);
    end
    foreach (iter_corner_values[a]) begin
      foreach (iter_corner_values[b]) begin
        send_iter(iter_corner_values[a], iter_corner_values[b]);
      end
    end
    random_phase = 1'b1;
    for (int n = 0; n < COMPARED; n++) begin
      send_iter(random_signed(34), random_signed(34));
    end

    idle(LAT_VEC_ITER + 2);
    if (rot_queue.size() != 0 || vec_queue.size() != 0 || iter_queue.size() != 0) begin
      $display("ERROR outputs missing: rot %0d vec %0d iter %0d", rot_queue.size(), vec_queue.size(),
               iter_queue.size());
      errors++;
    end
    $display("rotating: %0d checked, worst error against exact %0.2f LSB (12-bit), %0.2f LSB (16-bit)",
             rot_checked, rot12_worst, rot16_worst);
    $display("vectoring: %0d checked, worst angle error %0.2f LSB (20-bit), magnitude %0.2e relative,",
             vec_checked, angle_worst, mag_worst, " follower %0.2f LSB", follower_worst);
    $display("iterated vectoring: %0d of %0d compared with the pipelined angle", iter_checked, iter_sent);
    if (errors == 0 && rot_checked > 0 && vec_checked > 0 && iter_checked == iter_sent && iter_sent > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // SELF-TEST
  // +corrupt_iteration=N flips the lowest angle bit after iteration N of the first random vector,
  // which the comparison must report.
  initial begin
    int corrupt_iteration;
    logic [19:0] corrupted;
    if ($value$plusargs("corrupt_iteration=%d", corrupt_iteration)) begin
      wait (random_phase);
      @(posedge clk);
      @(posedge clk iff iter_in_valid);
      @(posedge clk iff (iter_busy && !u_vec_iter.fold_step && u_vec_iter.iteration == 5'(corrupt_iteration)));
      #1;
      $display("self-test: angle corrupted after iteration %0d at cycle %0d", corrupt_iteration, cycle);
      corrupted = u_vec_iter.z_q ^ 20'd1;
      force u_vec_iter.z_q = corrupted;
      @(posedge clk);
      #1;
      release u_vec_iter.z_q;
    end
  end

  // WATCHDOG
  initial begin
    #10_000_000;
    $display("ERROR watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
