// Clock controller pulse testbench
`timescale 1ps/1ps

module occ_pulse_tb;

  parameter integer PLL_PERIOD  = 889;
  parameter integer SCAN_PERIOD = 10000;
  parameter integer TOLERANCE   = 20;

  localparam integer PLL_HIGH  = PLL_PERIOD / 2;
  localparam integer PLL_LOW   = PLL_PERIOD - PLL_HIGH;
  localparam integer SCAN_HALF = SCAN_PERIOD / 2;
  localparam integer MIN_PHASE = (PLL_HIGH < SCAN_HALF ? PLL_HIGH : SCAN_HALF) - TOLERANCE;

  reg  pll_clk   = 1'b0;
  reg  scan_clk  = 1'b0;
  reg  test_mode = 1'b0;
  reg  scan_en   = 1'b0;
  reg  pulses    = 1'b0;
  reg  rst_n     = 1'b0;
  wire clk_out;

  integer errors    = 0;
  integer rises     = 0;
  integer pll_rises = 0;
  reg     watching  = 1'b0;
  time    last_edge = 0;
  time    phase;

  occ dut (
    .pll_clk   (pll_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulses    (pulses),
    .rst_n     (rst_n),
    .clk_out   (clk_out)
  );

  // Run the PLL clock freely
  always begin
    #(PLL_LOW);
    pll_clk = 1'b1;
    #(PLL_HIGH);
    pll_clk = 1'b0;
  end

  always @(posedge pll_clk) begin
    pll_rises = pll_rises + 1;
  end

  // Check every phase of the output clock
  always @(clk_out) begin
    if (watching) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        $display("%0t ERROR clk_out is unknown", $time);
        errors = errors + 1;
      end else begin
        phase = $time - last_edge;
        if (phase < MIN_PHASE) begin
          $display("%0t ERROR glitch: %s phase of %0t ps", $time, clk_out ? "low" : "high", phase);
          errors = errors + 1;
        end
      end
    end
    if (clk_out === 1'b1) begin
      rises = rises + 1;
    end
    last_edge = $time;
  end

  task automatic fail(input [8*64-1:0] message);
    begin
      $display("%0t ERROR %0s", $time, message);
      errors = errors + 1;
    end
  endtask

  task automatic pll_cycles(input integer count);
    begin
      repeat (count) @(posedge pll_clk);
    end
  endtask

  // Change a mode input in the middle of a PLL high phase, the worst case
  // for a controller that switches without waiting for its gates.
  task automatic mid_high;
    begin
      @(posedge pll_clk);
      #(PLL_HIGH / 2);
    end
  endtask

  // Give scan clock pulses, optionally checking that clk_out follows
  task automatic scan_pulses(input integer count, input check);
    integer index;
    integer start;
    begin
      start = rises;
      for (index = 0; index < count; index = index + 1) begin
        #(SCAN_HALF);
        scan_clk = 1'b1;
        #(SCAN_HALF / 2);
        if (check && clk_out !== 1'b1) begin
          fail("clk_out low in a scan_clk high phase");
        end
        #(SCAN_HALF - SCAN_HALF / 2);
        scan_clk = 1'b0;
        #(SCAN_HALF / 2);
        if (check && clk_out !== 1'b0) begin
          fail("clk_out high in a scan_clk low phase");
        end
        #(SCAN_HALF - SCAN_HALF / 2);
      end
      if (check && rises - start != count) begin
        $display("%0t ERROR shift: %0d clk_out pulses for %0d scan_clk pulses", $time, rises - start, count);
        errors = errors + 1;
      end
    end
  endtask

  // Expect the PLL clock at the output
  task automatic expect_pll(input [8*32-1:0] label);
    integer start;
    begin
      pll_cycles(4);
      start = rises;
      pll_cycles(40);
      if (rises - start != 40) begin
        $display("%0t ERROR %0s: %0d clk_out pulses in 40 PLL cycles", $time, label, rises - start);
        errors = errors + 1;
      end else begin
        $display("%0t %0s: clk_out runs on the PLL clock", $time, label);
      end
    end
  endtask

  // Expect no output clock for a while
  task automatic expect_quiet(input integer cycles, input [8*32-1:0] label);
    integer start;
    begin
      start = rises;
      pll_cycles(cycles);
      if (rises != start) begin
        $display("%0t ERROR %0s: %0d clk_out pulses, expected none", $time, label, rises - start);
        errors = errors + 1;
      end
    end
  endtask

  // Capture with the programmed pulse count
  task automatic capture(input two);
    integer start;
    begin
      pulses = two;
      mid_high;
      start = rises;
      scan_en = 1'b0;
      pll_cycles(16);
      if (rises - start != (two ? 2 : 1)) begin
        $display("%0t ERROR capture: %0d pulses, expected %0d", $time, rises - start, two ? 2 : 1);
        errors = errors + 1;
      end else begin
        $display("%0t capture: %0d pulse(s) as programmed", $time, rises - start);
      end
      scan_en = 1'b1;
      pll_cycles(8);
      if (rises - start != (two ? 2 : 1)) begin
        fail("capture: pulse after scan_en rose");
      end
    end
  endtask

  initial begin
    $display("occ_pulse_tb: PLL period %0d ps, scan period %0d ps, shortest phase %0d ps", PLL_PERIOD, SCAN_PERIOD, MIN_PHASE);

    // Start cold in reset with the scan clock stopped
    $display("%0t step: power-up in reset", $time);
    pll_cycles(6);
    watching = 1'b1;
    expect_pll("power-up in reset");
    rst_n = 1'b1;

    // Leave the test side enabled, as a power-up at 1 would
    $display("%0t step: enable the test side and drop test_mode with scan_clk stopped", $time);
    scan_en = 1'b1;
    pll_cycles(4);
    mid_high;
    test_mode = 1'b1;
    pll_cycles(20);
    scan_pulses(4, 1'b0);
    mid_high;
    test_mode = 1'b0;
    scan_en = 1'b0;
    expect_quiet(40, "test side enabled, out of reset");

    // Clear the test side by the functional reset
    $display("%0t step: reset with the test side enabled", $time);
    mid_high;
    rst_n = 1'b0;
    expect_pll("reset clears the test side");
    mid_high;
    rst_n = 1'b1;
    expect_pll("func");

    // Enter shift
    $display("%0t step: func to shift", $time);
    scan_en = 1'b1;
    pll_cycles(4);
    mid_high;
    test_mode = 1'b1;
    pll_cycles(4);
    expect_quiet(16, "test_mode high, scan_clk stopped");
    scan_pulses(4, 1'b0);
    scan_pulses(12, 1'b1);
    $display("%0t shift: clk_out follows scan_clk", $time);

    // Capture one pulse, then shift
    $display("%0t step: capture with one pulse", $time);
    capture(1'b0);
    scan_pulses(8, 1'b1);
    $display("%0t shift: clk_out follows scan_clk", $time);

    // Capture two pulses, then shift
    $display("%0t step: capture with two pulses", $time);
    capture(1'b1);
    scan_pulses(8, 1'b1);
    $display("%0t shift: clk_out follows scan_clk", $time);

    // Return to func: one scan_clk pulse lets the test side go
    $display("%0t step: shift to func", $time);
    pll_cycles(4);
    mid_high;
    test_mode = 1'b0;
    pll_cycles(20);
    scan_pulses(2, 1'b0);
    scan_en = 1'b0;
    expect_pll("func after test");

    if (errors == 0) begin
      $display("occ_pulse_tb: PASS");
    end else begin
      $display("occ_pulse_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(5000 * PLL_PERIOD + 200 * SCAN_PERIOD);
    $display("occ_pulse_tb: FAIL, timed out");
    $finish;
  end

endmodule
