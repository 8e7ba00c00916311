// Unit testbench for the output buffer: order, hold under back-pressure, credits and full rate.
module ubr_egress_tb;

  import ubr_pkg::*;

  localparam int LANES = 2;
  localparam int WATCHDOG = 200000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT SIGNALS
  logic              bt_valid;
  logic [LANES-1:0]  z_valid;
  logic [31:0]       z_data [LANES];
  logic [8:0]        z_tag [LANES];
  logic              credit_ok;
  logic              m_axis_tvalid;
  logic              m_axis_tready;
  logic [63:0]       m_axis_tdata;
  logic [7:0]        m_axis_tuser;
  logic              m_axis_tlast;

  ubr_egress #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bt_valid      (bt_valid),
    .z_valid       (z_valid),
    .z_data        (z_data),
    .z_tag         (z_tag),
    .credit_ok     (credit_ok),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

  // BEATS IN FLIGHT
  typedef struct {
    longint      due;
    logic [63:0] data;
    logic [8:0]  tag;
  } beat_t;

  beat_t lane_queue [$];
  beat_t out_queue [$];

  // DRIVER
  longint cycle = 0;
  int in_flight = 0;
  int max_in_flight = 0;
  int sent = 0;
  int received = 0;
  int errors = 0;
  int source_percent = 100;
  int ready_percent = 100;
  logic handshake_previous = 1'b0;
  logic source_on = 1'b1;

  task automatic next_cycle();
    logic handshake;
    @(posedge clk);
    #1;
    cycle++;
    bt_valid = handshake_previous;
    z_valid = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      z_data[lane] = $urandom;
      z_tag[lane] = 9'($urandom);
    end
    if (lane_queue.size() != 0 && lane_queue[0].due == cycle) begin
      beat_t item;
      item = lane_queue.pop_front();
      z_valid = '1;
      z_data[0] = item.data[31:0];
      z_data[1] = item.data[63:32];
      z_tag[0] = item.tag;
      z_tag[1] = item.tag;
    end
    m_axis_tready = $urandom_range(0, 99) < ready_percent;
    handshake = source_on && $urandom_range(0, 99) < source_percent && credit_ok;
    if (handshake) begin
      beat_t item;
      item.due = cycle + 1 + longint'(LAT_LANE);
      item.data = {$urandom, $urandom};
      item.tag = 9'($urandom);
      lane_queue.push_back(item);
      out_queue.push_back(item);
      sent++;
      in_flight++;
      if (in_flight > max_in_flight) begin
        max_in_flight = in_flight;
      end
      if (in_flight > EGRESS_DEPTH) begin
        $display("cycle %0d: %0d beats in flight", cycle, in_flight);
        errors++;
      end
    end
    handshake_previous = handshake;
  endtask

  task automatic drain();
    source_on = 1'b0;
    ready_percent = 100;
    while (in_flight != 0 || handshake_previous) begin
      next_cycle();
    end
    source_on = 1'b1;
  endtask

  // Source and sink always ready, so a handshake is due in every cycle.
  logic   phase_mark = 1'b0;
  longint first_leave;
  longint last_leave;

  task automatic full_rate(input int beats);
    int stalls;
    int start_received;
    longint first_handshake;
    source_percent = 100;
    ready_percent = 100;
    stalls = 0;
    start_received = received;
    phase_mark = 1'b1;
    first_handshake = cycle + 1;
    for (int beat = 0; beat < beats; beat++) begin
      next_cycle();
      if (!credit_ok) begin
        stalls++;
      end
    end
    drain();
    if (stalls != 0 || received - start_received != beats) begin
      $display("full rate: %0d stalls, %0d of %0d beats out", stalls, received - start_received, beats);
      errors++;
    end
    if (first_leave - first_handshake != longint'(LAT_LANE + 2) || last_leave - first_leave != longint'(beats - 1)) begin
      $display("full rate: first beat out after %0d cycles, %0d beats out in %0d cycles", first_leave - first_handshake,
               beats, last_leave - first_leave + 1);
      errors++;
    end
  endtask

  task automatic random_phase(input int cycles, input int source, input int ready);
    source_percent = source;
    ready_percent = ready;
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  task automatic blocked_phase(input int cycles);
    source_percent = 100;
    for (int count = 0; count < cycles; count++) begin
      ready_percent = ((count / 50) % 2 == 0) ? 0 : 100;
      next_cycle();
    end
  endtask

  initial begin
    bt_valid = 1'b0;
    z_valid = '0;
    m_axis_tready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      z_data[lane] = '0;
      z_tag[lane] = '0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    full_rate(3000);
    random_phase(5000, 100, 50);
    random_phase(5000, 70, 30);
    random_phase(5000, 40, 90);
    blocked_phase(3000);
    random_phase(5000, 100, 5);
    drain();
    full_rate(2000);
    random_phase(5000, 90, 80);
    drain();
    if (lane_queue.size() != 0 || out_queue.size() != 0) begin
      $display("beats left over: %0d in lanes, %0d unsent", lane_queue.size(), out_queue.size());
      errors++;
    end
    $display("beats sent %0d, received %0d, most in flight %0d, errors %0d", sent, received, max_in_flight, errors);
    if (errors == 0 && received == sent && sent > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  // CHECKER
  logic        stalled = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_user;
  logic        held_last;

  always @(negedge clk) begin
    if (rst_n) begin
      if (stalled && (!m_axis_tvalid || m_axis_tdata !== held_data || m_axis_tuser !== held_user
                      || m_axis_tlast !== held_last)) begin
        $display("cycle %0d: output changed while stalled", cycle);
        errors++;
      end
      stalled = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
      if (m_axis_tvalid && m_axis_tready) begin
        if (out_queue.size() == 0) begin
          $display("cycle %0d: unexpected output beat", cycle);
          errors++;
        end else begin
          beat_t item;
          item = out_queue.pop_front();
          if (m_axis_tdata !== item.data || m_axis_tuser !== item.tag[7:0] || m_axis_tlast !== item.tag[8]) begin
            if (errors < 10) begin
              $display("cycle %0d: beat %h %h %b, expected %h %h %b", cycle, m_axis_tdata, m_axis_tuser,
                       m_axis_tlast, item.data, item.tag[7:0], item.tag[8]);
            end
            errors++;
          end
        end
        if (phase_mark) begin
          first_leave = cycle;
          phase_mark = 1'b0;
        end
        last_leave = cycle;
        received++;
        in_flight--;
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
