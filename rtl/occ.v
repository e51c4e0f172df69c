// On-chip clock controller
module occ (
  input  wire pll_clk,
  input  wire scan_clk,
  input  wire test_mode,
  input  wire scan_en,
  input  wire pulses,
  input  wire rst_n,
  output wire clk_out
);

  wire pulse_clk;
  wire test_clk;
  wire pll_gclk;
  wire test_gclk;
  wire test_clear_n;

  reg  pll_sync_q;
  reg  pll_enable_q;
  reg  test_sync_q;
  reg  test_enable_q;

  reg  scan_en_stage1_q;
  reg  scan_en_stage2_q;
  reg  armed_q;
  reg  second_q;
  reg  pulse_enable_q;

  // Synchronize scan_en on the PLL clock
  always @(posedge pll_clk or negedge test_mode) begin
    if (!test_mode) begin
      scan_en_stage1_q <= 1'b0;
      scan_en_stage2_q <= 1'b0;
    end else begin
      scan_en_stage1_q <= scan_en;
      scan_en_stage2_q <= scan_en_stage1_q;
    end
  end

  // Count capture pulses after scan_en was seen high, then low
  always @(posedge pll_clk or negedge test_mode) begin
    if (!test_mode) begin
      armed_q <= 1'b0;
      second_q <= 1'b0;
      pulse_enable_q <= 1'b0;
    end else begin
      if (scan_en_stage2_q) begin
        armed_q <= 1'b1;
      end else if (armed_q) begin
        armed_q <= 1'b0;
      end

      if (armed_q && !scan_en_stage2_q) begin
        pulse_enable_q <= 1'b1;
        second_q <= pulses;
      end else if (second_q) begin
        second_q <= 1'b0;
      end else begin
        pulse_enable_q <= 1'b0;
      end
    end
  end

  // Open the pulse gate from the counter alone
  clock_gate u_pulse_gate (
    .clk         (pll_clk),
    .enable      (pulse_enable_q),
    .test_enable (1'b0),
    .gclk        (pulse_clk)
  );

  // Choose shift or capture clock on the test side
  clock_mux u_test_mux (
    .clk0    (pulse_clk),
    .clk1    (scan_clk),
    .sel     (scan_en),
    .clk_out (test_clk)
  );

  // Enable the PLL side once the test side has let go
  always @(posedge pll_clk) begin
    pll_sync_q <= !test_mode && !test_enable_q;
  end

  always @(negedge pll_clk) begin
    pll_enable_q <= pll_sync_q;
  end

  // Enable the test side once the PLL side has let go
  // The asynchronous clear lets a controller that powered up with the test
  // side enabled start its PLL clock during the functional reset, when the
  // test clock may not run at all.
  assign test_clear_n = test_mode || rst_n;

  always @(posedge test_clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      test_sync_q <= 1'b0;
    end else begin
      test_sync_q <= test_mode && !pll_enable_q;
    end
  end

  always @(negedge test_clk or negedge test_clear_n) begin
    if (!test_clear_n) begin
      test_enable_q <= 1'b0;
    end else begin
      test_enable_q <= test_sync_q;
    end
  end

  // Gate each side
  clock_gate u_pll_gate (
    .clk         (pll_clk),
    .enable      (pll_enable_q),
    .test_enable (1'b0),
    .gclk        (pll_gclk)
  );

  clock_gate u_test_gate (
    .clk         (test_clk),
    .enable      (test_enable_q),
    .test_enable (1'b0),
    .gclk        (test_gclk)
  );

  // Hand over while both gated clocks are low
  clock_mux u_out_mux (
    .clk0    (pll_gclk),
    .clk1    (test_gclk),
    .sel     (test_enable_q),
    .clk_out (clk_out)
  );

endmodule
