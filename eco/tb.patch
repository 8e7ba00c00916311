--- a/tb/ubr_tb.sv
+++ b/tb/ubr_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [15:0] A_LAST_SIGMA2 = 16'h0028;
   localparam logic [15:0] A_FORMAT_COUNT = 16'h002C;
   localparam logic [15:0] A_THRESH = 16'h0040;
+  localparam logic [31:0] ID_METAL = 32'h5542_5202;
 
   // CLOCKS AND RESETS
   real  rx_period;
@@ -671,7 +672,7 @@
     logic [15:0] addr;
     logic [31:0] wdata;
     logic [2:0]  size;
-    int          kind;                 // 0 a transfer, 1 transfers that must not be taken
+    int          kind;                 // 0 a transfer, 1 transfers that must not be taken, 2 a pair
   } ahb_request_t;
 
   ahb_request_t ahb_q [$];
@@ -782,21 +783,117 @@
     ahb_rsp_end = $realtime;
   endtask
 
+  // BACK-TO-BACK TRANSFERS
+  // The second address phase stands in the first transfer's data phase and is taken in the
+  // cycle that completes it, as a pipelined master issues them.
+  bit          ahb_first_error;
+  longint      ahb_first_end_cycle;
+
+  task automatic ahb_response(logic [15:0] addr, output bit error, output int waits);
+    bit error_first;
+    error_first = 1'b0;
+    waits = 0;
+    while (!ahb_hreadyout && hresetn) begin
+      if (ahb_hresp)
+        error_first = 1'b1;
+      else if (error_first)
+        fail("ERROR response dropped before its second cycle");
+      waits++;
+      if (waits > 2000) begin
+        fail($sformatf("AHB access to %h never ends", addr));
+        break;
+      end
+      @(negedge hclk);
+      #0.1;
+    end
+    error = !hresetn || ahb_hresp;
+    if (hresetn && ahb_hresp && !error_first)
+      fail($sformatf("ERROR response to %h took one cycle", addr));
+  endtask
+
+  task automatic ahb_back_to_back(ahb_request_t first, ahb_request_t second);
+    ahb_rsp_aborted = 1'b0;
+    ahb_rsp_data = '0;
+
+    // first address phase
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = first.addr;
+    ahb_hwrite = first.write;
+    ahb_hsize = first.size;
+    #0.1;
+    while (!ahb_hready && hresetn) begin
+      @(negedge hclk);
+      #0.1;
+    end
+
+    // first data phase, second address phase
+    @(negedge hclk);
+    ahb_hwdata = first.write ? first.wdata : 32'hDEAD_BEEF;
+    ahb_haddr = second.addr;
+    ahb_hwrite = second.write;
+    ahb_hsize = second.size;
+    #0.1;
+    ahb_response(first.addr, ahb_first_error, ahb_rsp_waits);
+    ahb_first_end_cycle = cycle;
+
+    // second data phase
+    @(negedge hclk);
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwrite = 1'b0;
+    ahb_hwdata = second.write ? second.wdata : 32'hDEAD_BEEF;
+    #0.1;
+    ahb_response(second.addr, ahb_rsp_error, ahb_rsp_waits);
+    ahb_rsp_data = ahb_hrdata;
+    ahb_rsp_aborted = !hresetn;
+    ahb_rsp_end = $realtime;
+  endtask
+
   initial begin
     ahb_request_t request;
     forever begin
       @(negedge hclk);
       if (ahb_q.size() > 0) begin
         request = ahb_q.pop_front();
-        if (request.kind == 1)
+        if (request.kind == 1) begin
           ahb_not_taken(request);
-        else
+        end else if (request.kind == 2) begin
+          ahb_back_to_back(request, ahb_q.pop_front());
+          ahb_served++;
+        end else begin
           ahb_transfer(request);
+        end
         ahb_served++;
       end
     end
   end
 
+  // MALFORMED SYMBOLS AND CLOCK PHASE
+  // The handshake cycle of every malformed symbol as the model counts it, and the last rising
+  // edge of rx_clk, so that a sequence can start on an hclk edge of a chosen phase.
+  longint  format_cycles [$];
+  realtime rx_rise_time = 0.0;
+
+  always @(posedge rx_clk)
+    rx_rise_time = $realtime;
+
+  always @(negedge rx_clk) begin
+    #0.5;
+    if (model != null)
+      while (format_cycles.size() < model.formats_seen)
+        format_cycles.push_back(cycle);
+  end
+
+  // malformed symbols taken at or after the given cycle
+  function automatic int formats_since(longint from);
+    int count;
+    count = 0;
+    for (int i = format_cycles.size() - 1; i >= 0 && format_cycles[i] >= from; i--)
+      count++;
+    return count;
+  endfunction
+
   // RESET PINS
   // The sequences ask for a level; the pins move just after a falling edge, after the bench
   // has sampled the stream (rx_rst_n, hresetn asserted) or the bus (hresetn released).
@@ -2026,7 +2123,7 @@
       power_up();
 
       // reset values
-      check_reg("ID", A_ID, 32'h5542_5201);
+      check_reg("ID", A_ID, ID_METAL);
       check_reg("IRQ_ENABLE", A_IRQ_ENABLE, 32'h0);
       check_reg("ALPHA", A_ALPHA, 32'd64);
       for (int b = 1; b <= 10; b++)
@@ -2071,7 +2168,7 @@
         ahb_access(1'b1, window_addr(2, 3, 1), 32'h0, 3'(size), unused, error);
         expect_equal("narrow window write response", error, 1);
         ahb_access(1'b0, A_ID, '0, 3'(size), data, error);
-        expect_equal("narrow read", data, 32'h5542_5201);
+        expect_equal("narrow read", data, ID_METAL);
       end
       check_reg("ALPHA", A_ALPHA, 32'd100);
       check_reg("HOLD", A_HOLD, 32'h0);
@@ -2382,7 +2479,7 @@
         fail("irq high in hclk reset");
       hclk_reset_end();
       ahb_read(A_ID, data, error);
-      expect_equal("ID read in the first cycle after hresetn", data, 32'h5542_5201);
+      expect_equal("ID read in the first cycle after hresetn", data, ID_METAL);
       expect_equal("ID read response", error, 0);
       bursts_at_clear = model.bursts_done - 1;
       wait_drained();
@@ -2455,7 +2552,7 @@
       hclk_reset_start();
       #(80.0);
       hclk_reset_end();
-      check_reg("ID after the shortest hresetn", A_ID, 32'h5542_5201);
+      check_reg("ID after the shortest hresetn", A_ID, ID_METAL);
       check_status();
       check_rx_registers();
       clear_status();
@@ -2469,7 +2566,7 @@
       #(80.0);
       rx_reset_end();
       release_with_read(A_ID, data, error);
-      expect_equal("ID read in the first cycle after hresetn in test mode", data, 32'h5542_5201);
+      expect_equal("ID read in the first cycle after hresetn in test mode", data, ID_METAL);
       expect_equal("ID read response in test mode", error, 0);
       hclk_reset_start();
       #(80.0);
@@ -2842,6 +2939,533 @@
       track_report();
     endtask
 
+    // FORMAT_COUNT CLEAR
+
+    // A write and a read issued back to back
+    task automatic write_then_read(logic [15:0] write_addr, logic [31:0] wdata, logic [15:0] read_addr,
+                                   output bit write_error, output logic [31:0] rdata, output bit read_error);
+      int ticket;
+      ticket = ahb_posted;
+      ahb_posted += 2;
+      ahb_q.push_back('{1'b1, write_addr, wdata, 3'd2, 2});
+      ahb_q.push_back('{1'b0, read_addr, '0, 3'd2, 0});
+      while (ahb_served <= ticket + 1)
+        @(posedge hclk);
+      write_error = ahb_first_error;
+      rdata = ahb_rsp_data;
+      read_error = ahb_rsp_error;
+      ahb_last_waits = ahb_rsp_waits;
+      ahb_last_aborted = ahb_rsp_aborted;
+      ahb_last_end = ahb_rsp_end;
+    endtask
+
+    // a clear with nothing in flight, and the read right after it
+    task automatic clear_quiet(string what);
+      logic [31:0] data;
+      bit write_error;
+      bit read_error;
+      write_then_read(A_FORMAT_COUNT, rng.next(), A_FORMAT_COUNT, write_error, data, read_error);
+      expect_equal({what, ": clearing write response"}, write_error, 0);
+      expect_equal({what, ": read response right after the clear"}, read_error, 0);
+      expect_equal({what, ": FORMAT_COUNT read right after the clear"}, data, 0);
+      model.format_clear();
+    endtask
+
+    // one-beat probe-A symbols, each malformed
+    function automatic void queue_malformed(int count, int gap = 0);
+      make_symbol(0, 1, 1'b0, 0, 1'b1);
+      sym_len = 1;
+      sym_last[0] = 1'b1;
+      for (int i = 0; i < count; i++)
+        push_symbol(i == 0 ? gap : 0);
+    endfunction
+
+    // The cycle of a clear that overlaps traffic is known only to lie between the write's
+    // address phase and its completion. Symbols taken more than two cycles before the write
+    // is posted must be cleared, and those taken after its completion counted.
+    longint clear_start_cycle;
+    longint clear_end_cycle;
+
+    task automatic clear_in_traffic();
+      logic [31:0] data;
+      bit write_error;
+      bit read_error;
+      clear_start_cycle = cycle;
+      write_then_read(A_FORMAT_COUNT, rng.next(), A_FORMAT_COUNT, write_error, data, read_error);
+      clear_end_cycle = ahb_first_end_cycle;
+      expect_equal("clearing write response in traffic", write_error, 0);
+      expect_equal("read response right after a clear in traffic", read_error, 0);
+      checks++;
+      if (data > formats_since(clear_start_cycle - 2))
+        fail($sformatf("FORMAT_COUNT read right after a clear in traffic gave %0d, above the %0d symbols since the write",
+                       data, formats_since(clear_start_cycle - 2)));
+    endtask
+
+    // the count once the traffic has drained, which the model then takes
+    task automatic settle_count(string what);
+      logic [31:0] data;
+      int least;
+      int most;
+      read_ok(A_FORMAT_COUNT, data);
+      least = formats_since(clear_end_cycle + 1);
+      most = formats_since(clear_start_cycle - 2);
+      checks++;
+      if (data < least || data > most)
+        fail($sformatf("%s: FORMAT_COUNT %0d, expected %0d to %0d", what, data, least, most));
+      model.format_count = int'(data);
+    endtask
+
+    // ALIGNED TRIALS
+    // Every trial starts on an hclk falling edge at one phase to rx_clk, so that the command
+    // channel crosses in the same rx_clk cycles each time. The phases repeat every 17.02 us at
+    // the specified periods. The first phase is taken away from rx_clk's falling edge, where
+    // the rx cycle count moves.
+    realtime aligned_phase = -1.0;
+    longint  aligned_cycle;
+
+    function automatic bit phase_matches();
+      realtime phase;
+      phase = $realtime - rx_rise_time;
+      if (aligned_phase < 0.0)
+        return phase > 0.5 && phase < rx_period - 0.5 && (phase < rx_period / 2.0 - 0.5
+                                                          || phase > rx_period / 2.0 + 0.5);
+      return phase > aligned_phase - 0.0005 && phase < aligned_phase + 0.0005;
+    endfunction
+
+    task automatic start_aligned();
+      int edges;
+      edges = 0;
+      do begin
+        @(negedge hclk);
+        edges++;
+      end while (!phase_matches() && edges < 2000);
+      checks++;
+      if (edges >= 2000)
+        fail("no hclk edge came at the phase of the first trial");
+      if (aligned_phase < 0.0)
+        aligned_phase = $realtime - rx_rise_time;
+      aligned_cycle = cycle;
+    endtask
+
+    // A FORMAT_COUNT access and a one-beat malformed symbol offered offset rx_clk cycles after
+    // an aligned start. With a clear, the model clears after the symbols of the given cycle.
+    int trial_taken;                   // the symbol's handshake cycle from the start
+    int trial_end;                     // the access's completion cycle from the start
+
+    task automatic format_trial(bit write, int offset, int clear_cycle, output logic [31:0] data,
+                                output bit error);
+      logic [31:0] wdata;
+      int seen;
+      wdata = rng.next();
+      seen = model.formats_seen;
+      start_aligned();
+      fork
+        begin
+          #1.0;
+          if (write)
+            ahb_write(A_FORMAT_COUNT, wdata, error);
+          else
+            ahb_read(A_FORMAT_COUNT, data, error);
+          trial_end = int'(cycle - aligned_cycle);
+        end
+        if (offset >= 0) begin
+          #1.0;
+          repeat (offset)
+            @(negedge rx_clk);
+          #1.0;
+          queue_malformed(1);
+        end
+        if (write) begin
+          do begin
+            @(negedge rx_clk);
+            #0.5;
+          end while (cycle - aligned_cycle < clear_cycle);
+          model.format_clear();
+        end
+      join
+      wait_source_empty();
+      wait_rx(4);
+      trial_taken = model.formats_seen == seen ? -1 : int'(format_cycles[$] - aligned_cycle);
+    endtask
+
+    // CLEAR AGAINST A MALFORMED SYMBOL
+    // Reads place the cycle that executes a command: a symbol counted before it is returned.
+    // A clear executed in that cycle must lose exactly the symbol counted in it, and keep one
+    // taken a cycle later.
+    task automatic sweep_clear_meeting();
+      logic [31:0] data;
+      bit error;
+      int span;
+      int lag;
+      int previous;
+      int last_in;
+      int first_out;
+      int meeting;
+      int cut;
+      int kept;
+
+      // the window, from an aligned read with no symbol
+      format_trial(1'b0, -1, 0, data, error);
+      expect_equal("FORMAT_COUNT before the sweep", data, model.format_count);
+      span = trial_end + 4;
+      $display("format sweep: an aligned read completes %0d rx cycles after its start, offsets 0 to %0d", trial_end,
+               span);
+
+      // reads
+      last_in = -1;
+      first_out = -1;
+      lag = -1;
+      for (int offset = 0; offset <= span; offset++) begin
+        previous = model.format_count;
+        format_trial(1'b0, offset, 0, data, error);
+        expect_equal("read response in the sweep", error, 0);
+        if (lag < 0)
+          lag = trial_taken - offset;
+        expect_equal($sformatf("handshake cycle of the symbol offered at offset %0d", offset), trial_taken,
+                     offset + lag);
+        checks++;
+        if (data == previous + 1) begin
+          if (first_out >= 0)
+            fail($sformatf("read at offset %0d returns a symbol that a read at an earlier offset missed", offset));
+          last_in = trial_taken;
+        end else if (data == previous) begin
+          if (first_out < 0)
+            first_out = trial_taken;
+        end else begin
+          fail($sformatf("read with a symbol at offset %0d gave %0d, expected %0d or %0d", offset, data, previous,
+                         previous + 1));
+        end
+      end
+      checks++;
+      if (last_in < 0 || first_out < 0) begin
+        fail("the read sweep did not reach the cycle that executes the read");
+        return;
+      end
+      meeting = last_in + 1;
+      $display("format sweep: reads return symbols taken up to cycle %0d, the meeting cycle is %0d", last_in,
+               meeting);
+
+      // clears
+      cut = 0;
+      kept = 0;
+      for (int offset = 0; offset <= span; offset++) begin
+        format_trial(1'b1, offset, meeting, data, error);
+        expect_equal("clearing write response in the sweep", error, 0);
+        checks++;
+        if (meeting > trial_end)
+          fail($sformatf("the clear's cycle %0d comes after the write completed in cycle %0d", meeting, trial_end));
+        check_reg($sformatf("FORMAT_COUNT after a clear with a symbol taken in cycle %0d (meeting cycle %0d)",
+                            trial_taken, meeting), A_FORMAT_COUNT, 32'(model.format_count));
+        if (trial_taken <= meeting)
+          cut++;
+        else
+          kept++;
+        if (trial_taken == meeting)
+          check_status();
+        clear_status();
+      end
+      checks++;
+      if (cut == 0 || kept == 0)
+        fail("the clear sweep did not pass the meeting cycle");
+      $display("format sweep: %0d clears lost their symbol and %0d kept it", cut, kept);
+    endtask
+
+    // CLEARS DURING TRAFFIC
+    // Bursts with a malformed symbol of another kind between them.
+    function automatic void queue_mixed(int kind);
+      queue_burst(0, 2);
+      queue_probes(0);
+      make_symbol(0, 0, 1'b0, 2, 1'b1);
+      case (kind % 5)
+        0: begin
+          sym_len = 40 + rng.below(150);
+          sym_last[sym_len - 1] = 1'b1;
+        end
+        1: sym_user[rng.below(BEATS)][3:0] = 4'd5;
+        2: sym_user[0][5:4] = 2'd3;
+        3: sym_last[BEATS - 1] = 1'b0;
+        default: sym_user[rng.below(BEATS)][7] = 1'b1;
+      endcase
+      push_symbol(rng.below(3));
+      if (kind % 5 == 3)
+        queue_payload(0, 1, 1);
+    endfunction
+
+    task automatic clears_in_traffic();
+      for (int round = 0; round < 12; round++) begin
+        for (int b = 0; b < 3; b++)
+          queue_mixed(round + b);
+        if (round % 3 == 0) begin
+          wait_format_event();
+          wait_rx(rng.below(4));
+        end else begin
+          wait_rx(200 + rng.below(3000));
+        end
+        clear_in_traffic();
+        if (round % 4 == 1)
+          clear_in_traffic();
+        wait_drained();
+        settle_count($sformatf("round %0d", round));
+        check_status();
+        clear_status();
+      end
+      check_rx_registers();
+    endtask
+
+    // WRITES ELSEWHERE
+    // No other write clears the count, nor a narrow write to it, nor a window write whose word
+    // index matches the register's.
+    task automatic writes_elsewhere();
+      logic [31:0] unused;
+      bit error;
+      write_ok(A_HOLD, 32'h0);
+      write_ok(A_COMMIT, 32'h0);
+      write_ok(A_VALID, 32'h0);
+      apply_settings();
+      write_ok(A_LAST_BURST, 32'hFFFF_FFFF);
+      write_ok(A_LAST_TOFF, 32'hFFFF_FFFF);
+      write_ok(A_LAST_SIGMA2, 32'hFFFF_FFFF);
+      write_ok(16'h0030, 32'hFFFF_FFFF);
+      write_ok(A_STATUS, 32'h0);
+      check_reg("FORMAT_COUNT after writes to other registers", A_FORMAT_COUNT, 32'(model.format_count));
+      for (int size = 0; size < 2; size++) begin
+        ahb_access(1'b1, A_FORMAT_COUNT, 32'h0, 3'(size), unused, error);
+        expect_equal("narrow FORMAT_COUNT write response", error, 1);
+      end
+      check_reg("FORMAT_COUNT after narrow writes", A_FORMAT_COUNT, 32'(model.format_count));
+      window_write(0, 5, 1, {8'h11, 12'(rng.below(1400) - 700), 12'(rng.below(1400) - 700)});
+      check_window(0, 5, 1);
+      check_reg("FORMAT_COUNT after a window write at its word index", A_FORMAT_COUNT, 32'(model.format_count));
+      check_reg("FORMAT_COUNT read again", A_FORMAT_COUNT, 32'(model.format_count));
+    endtask
+
+    task automatic test_format_clear();
+      power_up();
+      write_ok(A_IRQ_ENABLE, 32'h2);
+      exp_irq_enable = 3'b010;
+      check_reg("ID", A_ID, ID_METAL);
+      check_rx_registers();
+      init_node(0);
+
+      // clear with nothing counted, then with a count, written with every kind of value
+      clear_quiet("clear of a zero count");
+      queue_malformed(5);
+      wait_drained();
+      writes_elsewhere();
+      clear_quiet("clear of 5");
+      queue_malformed(3);
+      wait_drained();
+      check_reg("FORMAT_COUNT counts again after a clear", A_FORMAT_COUNT, 32'(model.format_count));
+      write_ok(A_FORMAT_COUNT, 32'h0);
+      model.format_clear();
+      check_reg("FORMAT_COUNT after a write of 0", A_FORMAT_COUNT, 32'h0);
+      queue_malformed(2);
+      wait_drained();
+      write_ok(A_FORMAT_COUNT, 32'hFFFF_FFFF);
+      model.format_clear();
+      check_reg("FORMAT_COUNT after a write of all ones", A_FORMAT_COUNT, 32'h0);
+      check_status();
+      clear_status();
+
+      // the meeting cycle, from a count that is not zero
+      queue_malformed(7);
+      wait_drained();
+      sweep_clear_meeting();
+
+      clears_in_traffic();
+
+      queue_burst(0, 2);
+      wait_drained();
+      check_rx_registers();
+      check_status();
+    endtask
+
+    // RESETS AGAINST A CLEARING WRITE
+    // Cycle 0 is the write's address phase. An undisturbed write gives the cycle in which it
+    // completes, which the synchronizers can move by a cycle, so each sweep runs on until the
+    // write completes before the reset.
+    int clear_cycles;
+    int reset_outcomes [4];            // rx reset ERROR and OKAY, hresetn count kept and cleared
+
+    task automatic wait_address_phase();
+      do begin
+        @(negedge hclk);
+        #0.5;
+      end while (!(ahb_hsel && ahb_htrans[1]));
+    endtask
+
+    task automatic measure_clear();
+      realtime start;
+      bit error;
+      queue_malformed(2);
+      wait_drained();
+      fork
+        ahb_write(A_FORMAT_COUNT, 32'h0, error);
+        begin
+          wait_address_phase();
+          start = $realtime;
+        end
+      join
+      model.format_clear();
+      expect_equal("undisturbed clearing write response", error, 0);
+      clear_cycles = int'((ahb_last_end - start + 0.4) / HCLK_PERIOD);
+      $display("format reset: an undisturbed clearing write completes in hclk cycle %0d", clear_cycles);
+      check_reg("FORMAT_COUNT after an undisturbed clear", A_FORMAT_COUNT, 32'h0);
+    endtask
+
+    // The reset alone from the given cycle of the write, then an access in the first cycle
+    // after the reset ends. After an rx reset that access is a malformed symbol and a read.
+    task automatic clear_against_reset(bit hclk_side, int reset_cycle, output bit done_before);
+      logic [31:0] wdata;
+      logic [31:0] data;
+      bit error;
+      bit aborted;
+      bit read_error;
+      int count_before;
+      realtime write_end;
+      realtime reset_time;
+      string what;
+
+      what = $sformatf("%s from cycle %0d of a clearing write", hclk_side ? "hresetn" : "rx_rst_n", reset_cycle);
+      queue_malformed(1 + rng.below(4));
+      wait_drained();
+      count_before = model.format_count;
+      wdata = rng.next();
+      fork
+        begin
+          ahb_write(A_FORMAT_COUNT, wdata, error);
+          aborted = ahb_last_aborted;
+          write_end = ahb_last_end;
+        end
+        begin
+          wait_address_phase();
+          repeat (reset_cycle)
+            @(posedge hclk);
+          if (hclk_side) begin
+            hclk_reset_start();
+            reset_time = $realtime;
+            #(80.0);
+            hclk_reset_end();
+            ahb_read(A_ID, data, read_error);
+            expect_equal({what, ": ID read in the first cycle after hresetn"}, data, ID_METAL);
+            expect_equal({what, ": ID read response"}, read_error, 0);
+          end else begin
+            rx_reset_start();
+            reset_time = $realtime;
+            #(80.0);
+            queue_malformed(1);
+            rx_reset_end();
+            ahb_read(A_FORMAT_COUNT, data, read_error);
+            checks++;
+            if (!read_error && data != 0)
+              fail($sformatf("%s: FORMAT_COUNT %0d in the first cycle after the reset", what, data));
+          end
+        end
+      join
+
+      // The reset reaches the hclk side through two edges of its synchronizer and takes one
+      // more to answer, so an OKAY that completes later than the third edge outlived it.
+      checks++;
+      if (!hclk_side && !error && write_end + HCLK_PERIOD / 2.0 > reset_time + 3.0 * HCLK_PERIOD)
+        fail($sformatf("%s: the write ended OKAY %0t after the reset began", what,
+                       write_end + HCLK_PERIOD / 2.0 - reset_time));
+      done_before = !aborted && !error && write_end + HCLK_PERIOD / 2.0 < reset_time;
+      if (write_end + HCLK_PERIOD / 2.0 < reset_time && (error || aborted))
+        fail($sformatf("%s: the write completed before the reset with ERROR", what));
+
+      wait_rx_side_seen();
+      wait_source_empty();
+      wait_rx(4);
+      read_ok(A_FORMAT_COUNT, data);
+      checks++;
+      reset_outcomes[hclk_side ? 2 + (data == 0) : !error]++;
+      if (hclk_side) begin
+        if (data != 0 && (data != count_before || done_before))
+          fail($sformatf("%s: FORMAT_COUNT %0d, expected 0%s", what, data,
+                         done_before ? "" : $sformatf(" or %0d", count_before)));
+        model.format_count = int'(data);
+      end else begin
+        expect_equal({what, ": FORMAT_COUNT after the reset"}, data, model.format_count);
+      end
+
+      // the next accesses
+      clear_quiet({what, ": next clear"});
+      check_status();
+      clear_status();
+    endtask
+
+    task automatic test_format_reset();
+      logic [31:0] data;
+      bit error;
+      bit read_error;
+      bit done;
+
+      power_up();
+      write_ok(A_IRQ_ENABLE, 32'h2);
+      exp_irq_enable = 3'b010;
+      set_alpha(90);
+      check_reg("ID", A_ID, ID_METAL);
+
+      // a write while the rx_clk domain is in reset, alone and followed by a read
+      queue_malformed(3);
+      wait_drained();
+      rx_reset_start();
+      repeat (3) @(posedge hclk);
+      ahb_write(A_FORMAT_COUNT, 32'h0, error);
+      expect_equal("FORMAT_COUNT write in rx reset", error, 1);
+      checks++;
+      if (ahb_last_waits > 1)
+        fail($sformatf("FORMAT_COUNT write in rx reset took %0d wait states", ahb_last_waits));
+      write_then_read(A_FORMAT_COUNT, 32'hFFFF_FFFF, A_FORMAT_COUNT, error, data, read_error);
+      expect_equal("FORMAT_COUNT write in rx reset before a read", error, 1);
+      expect_equal("FORMAT_COUNT read right after it", read_error, 1);
+      check_reg("ALPHA kept", A_ALPHA, 32'd90);
+      check_reg("IRQ_ENABLE kept", A_IRQ_ENABLE, 32'h2);
+      #(200.0);
+      rx_reset_end();
+      wait_rx_side_seen();
+      check_status();
+      clear_status();
+
+      // no clear is left over from the refused writes
+      queue_malformed(2);
+      wait_drained();
+      wait_rx(400);
+      check_reg("FORMAT_COUNT after the writes refused in rx reset", A_FORMAT_COUNT, 32'd2);
+
+      // each reset alone from every cycle of the write
+      measure_clear();
+      reset_outcomes = '{default: 0};
+      for (int side = 0; side < 2; side++) begin
+        done = 1'b0;
+        for (int c = 0; c <= clear_cycles + 4 && !done; c++)
+          clear_against_reset(side[0], c, done);
+        checks++;
+        if (!done)
+          fail($sformatf("%s reached no cycle after the clearing write completed", side ? "hresetn" : "rx_rst_n"));
+      end
+      $display("format reset: rx_rst_n gave %0d ERROR and %0d OKAY, hresetn left %0d counts and cleared %0d",
+               reset_outcomes[0], reset_outcomes[1], reset_outcomes[2], reset_outcomes[3]);
+
+      // at saturation, reached by traffic
+      queue_malformed(16'hFFFF - model.format_count + 40);
+      wait_drained();
+      check_reg("FORMAT_COUNT saturated", A_FORMAT_COUNT, 32'hFFFF);
+      clear_quiet("clear at saturation");
+      queue_malformed(4);
+      wait_drained();
+      check_reg("FORMAT_COUNT after a clear at saturation", A_FORMAT_COUNT, 32'd4);
+
+      // traffic again
+      init_node(0);
+      queue_burst(0, 2);
+      queue_malformed(3);
+      queue_burst(0, 1);
+      wait_drained();
+      check_rx_registers();
+      check_status();
+    endtask
+
     task automatic run();
       case (test_name)
         "workload": test_workload();
@@ -2854,6 +3478,8 @@
         "phase": test_phase();
         "gap": test_gap();
         "track": test_track();
+        "format_clear": test_format_clear();
+        "format_reset": test_format_reset();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
       finish_run();
