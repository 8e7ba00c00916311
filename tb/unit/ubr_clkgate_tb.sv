// Unit testbench of the clock gate wrapper on the kit's cell model.
module ubr_clkgate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   errors = 0;
  int   pulses = 0;

  ubr_clkgate dut (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always #5 clk = !clk;

  always @(posedge gclk) begin
    pulses++;
  end

  // gclk must follow clk exactly when the gate is open and stay low when it is closed.
  always @(clk or gclk) begin
    #0;
    if (gclk && !clk) begin
      errors++;
      $display("ERROR at %0t: gclk high while clk is low", $time);
    end
  end

  task automatic run(input logic gate, input logic scan, input int wanted);
    int start;
    @(negedge clk);
    enable = gate;
    scan_en = scan;
    start = pulses;
    repeat (10) @(negedge clk);
    if (pulses - start != wanted) begin
      errors++;
      $display("ERROR: enable %b scan_en %b gave %0d pulses, expected %0d", gate, scan, pulses - start, wanted);
    end
  endtask

  initial begin
    run(1'b0, 1'b0, 0);
    run(1'b1, 1'b0, 10);
    run(1'b0, 1'b1, 10);
    run(1'b1, 1'b1, 10);
    run(1'b0, 1'b0, 0);

    // An enable that rises while clk is high must wait for the next rising edge.
    @(posedge clk);
    #1 enable = 1'b1;
    #1;
    if (gclk !== 1'b0) begin
      errors++;
      $display("ERROR: gclk glitched on an enable raised while clk was high");
    end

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
    #100000;
    $display("watchdog: no end");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
