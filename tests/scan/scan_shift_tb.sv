// Scan shift testbench
`timescale 1ps/1ps

module scan_shift_tb;

  parameter integer CORE_PERIOD = 889;
  parameter integer MEM_PERIOD  = 1000;
  parameter integer HCLK_PERIOD = 4000;
  parameter integer SCAN_PERIOD = 10000;
  parameter integer SAMPLE_LEAD = 1000;

  localparam integer SCAN_HALF = SCAN_PERIOD / 2;

  reg         core_clk   = 1'b0;
  reg         mem_clk    = 1'b0;
  reg         hclk       = 1'b0;
  reg         scan_clk   = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         mem_rst_n  = 1'b1;
  reg         hrst_n     = 1'b1;
  reg         test_mode  = 1'b1;
  reg         scan_en    = 1'b1;
  reg  [23:0] scan_in    = 24'd0;
  wire [23:0] scan_out;

  reg  [23:0] pattern [0:8191];
  reg  [8*256-1:0] pattern_file;
  integer shifts;
  integer index;

  adj_resolver dut (
    .core_clk         (core_clk),
    .mem_clk          (mem_clk),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .mem_rst_n        (mem_rst_n),
    .hrst_n           (hrst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .test_core_pulses (1'b0),
    .test_mem_pulses  (1'b0),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run the functional clocks freely
  always begin
    #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b1;
    #(CORE_PERIOD / 2) core_clk = 1'b0;
  end

  always begin
    #(MEM_PERIOD - MEM_PERIOD / 2) mem_clk = 1'b1;
    #(MEM_PERIOD / 2) mem_clk = 1'b0;
  end

  always begin
    #(HCLK_PERIOD - HCLK_PERIOD / 2) hclk = 1'b1;
    #(HCLK_PERIOD / 2) hclk = 1'b0;
  end

  task automatic scan_pulse;
    begin
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("shifts=%d", shifts) || !$value$plusargs("pattern=%s", pattern_file)) begin
      $display("scan_shift_tb: FAIL, +shifts and +pattern are needed");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, shifts - 1);

    // Let the controllers hand over to the test side from the X start: the
    // PLL side lets go within a few PLL cycles with scan_clk stopped, and the
    // test side takes over on the first scan_clk pulses.
    $display("scan_shift_tb: shift mode, resets high, scan_clk stopped");
    #(40 * MEM_PERIOD);
    repeat (4) scan_pulse;

    // Shift the pattern, sampling scan_out just before each rising edge
    $display("scan_shift_tb: shifting %0d patterns", shifts);
    for (index = 0; index < shifts; index = index + 1) begin
      scan_in = pattern[index];
      #(SCAN_HALF - SAMPLE_LEAD);
      $display("shift %0d %b", index, scan_out);
      #(SAMPLE_LEAD) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;
    end

    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
