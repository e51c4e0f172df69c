// Reset X-propagation testbench
`timescale 1ps/1ps

module xprop_tb;

  parameter integer CORE_PERIOD  = 889;
  parameter integer MEM_PERIOD   = 1000;
  parameter integer HCLK_PERIOD  = 4000;
  parameter integer SCAN_PERIOD  = 10000;
  parameter integer RESET_CYCLES = 20;
  parameter integer SWEEP_CYCLES = 400;
  parameter integer CHECK_TIME   = 300000;
  parameter integer STEP         = 100;

  // With MINIMUM_RESETS set, each reset port is low from power-up for
  // exactly two cycles of its own clock, the least that the interface allows
  parameter integer MINIMUM_RESETS = 0;

  reg core_clk   = 1'b0;
  reg mem_clk    = 1'b0;
  reg hclk       = 1'b0;
  reg scan_clk   = 1'b0;
  reg core_rst_n = 1'b0;
  reg mem_rst_n  = 1'b0;
  reg hrst_n     = 1'b0;

  wire         fib_ready;
  wire         rw_valid;
  wire [127:0] rw_adj;
  wire [63:0]  rw_handle;
  wire         axi_arvalid;
  wire [23:0]  axi_araddr;
  wire [5:0]   axi_arid;
  wire [7:0]   axi_arlen;
  wire [2:0]   axi_arsize;
  wire [1:0]   axi_arburst;
  wire         axi_rready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire [23:0]  scan_out;

  integer errors = 0;

  // Hold every input but the clocks and resets at a known, idle value
  adj_resolver dut (
    .core_clk         (core_clk),
    .mem_clk          (mem_clk),
    .hclk             (hclk),
    .scan_clk         (scan_clk),
    .core_rst_n       (core_rst_n),
    .mem_rst_n        (mem_rst_n),
    .hrst_n           (hrst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .test_core_pulses (1'b0),
    .test_mem_pulses  (1'b0),
    .scan_in          (24'd0),
    .scan_out         (scan_out),
    .fib_valid        (1'b0),
    .fib_index        (20'd0),
    .fib_handle       (64'd0),
    .fib_ready        (fib_ready),
    .rw_valid         (rw_valid),
    .rw_ready         (1'b1),
    .rw_adj           (rw_adj),
    .rw_handle        (rw_handle),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (1'b0),
    .axi_araddr       (axi_araddr),
    .axi_arid         (axi_arid),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (1'b0),
    .axi_rready       (axi_rready),
    .axi_rdata        (128'd0),
    .axi_rid          (6'd0),
    .axi_rresp        (2'd0),
    .axi_rlast        (1'b0),
    .axi_ruser        (9'd0),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata)
  );

  // Run the functional clocks freely and the scan clock too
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

  always begin
    #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
  end

  // Report each control output the first time it is unknown in a window
  task automatic check_outputs(input integer duration, input [8*24-1:0] window);
    reg [29:0] seen;
    reg [29:0] controls;
    integer    elapsed;
    integer    bit_index;
    begin
      seen = 30'd0;
      for (elapsed = 0; elapsed < duration; elapsed = elapsed + STEP) begin
        controls = {scan_out, ahb_hresp, ahb_hreadyout, axi_rready, axi_arvalid, rw_valid, fib_ready};
        for (bit_index = 0; bit_index < 30; bit_index = bit_index + 1) begin
          if ((controls[bit_index] === 1'bx || controls[bit_index] === 1'bz) && !seen[bit_index]) begin
            seen[bit_index] = 1'b1;
            errors = errors + 1;
            $error("%0t %0s: %0s is %b", $time, window, name_of(bit_index), controls[bit_index]);
          end
        end
        #(STEP);
      end
      $display("%0t %0s: %0d control outputs checked for %0d ps, %0d unknown",
               $time, window, 30, duration, $countones(seen));
    end
  endtask

  function automatic string name_of(input integer bit_index);
    case (bit_index)
      0: return "fib_ready";
      1: return "rw_valid";
      2: return "axi_arvalid";
      3: return "axi_rready";
      4: return "ahb_hreadyout";
      5: return "ahb_hresp";
      default: return $sformatf("scan_out[%0d]", bit_index - 6);
    endcase
  endfunction

  // Release each reset port two cycles of its clock after power-up
  task automatic release_after(input integer period, input integer which);
    begin
      #(2 * period + STEP);
      case (which)
        0: core_rst_n = 1'b1;
        1: mem_rst_n = 1'b1;
        default: hrst_n = 1'b1;
      endcase
    end
  endtask

  initial begin
    if (MINIMUM_RESETS != 0) begin
      // Release each domain after its shortest reset
      $display("xprop_tb: each reset asserted for two cycles of its own clock");
      fork
        release_after(CORE_PERIOD, 0);
        release_after(MEM_PERIOD, 1);
        release_after(HCLK_PERIOD, 2);
      join
    end else begin
      // Hold every domain in reset from the all-X start
      $display("xprop_tb: resets asserted for %0d hclk cycles", RESET_CYCLES);
      #((RESET_CYCLES / 2) * HCLK_PERIOD);
      check_outputs((RESET_CYCLES - RESET_CYCLES / 2) * HCLK_PERIOD, "in reset");

      // Release together
      core_rst_n = 1'b1;
      mem_rst_n  = 1'b1;
      hrst_n     = 1'b1;
    end

    // Give the core its tag sweep
    $display("%0t xprop_tb: resets released, waiting %0d core cycles", $time, SWEEP_CYCLES);
    #(SWEEP_CYCLES * CORE_PERIOD);
    check_outputs(CHECK_TIME, "after reset");
    $display("%0t xprop_tb: fib_ready %b rw_valid %b axi_arvalid %b axi_rready %b hreadyout %b hresp %b scan_out %h",
             $time, fib_ready, rw_valid, axi_arvalid, axi_rready, ahb_hreadyout, ahb_hresp, scan_out);
    if (fib_ready !== 1'b1) begin
      errors = errors + 1;
      $error("%0t fib_ready is %b after the tag sweep", $time, fib_ready);
    end

    if (errors == 0) begin
      $display("xprop_tb: PASS");
    end else begin
      $display("xprop_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
