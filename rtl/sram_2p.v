// Two-port register file wrapper
module sram_2p #(
  parameter WORDS = 128,
  parameter BITS  = 64
) (
  input  wire                     clk,
  input  wire                     ren,
  input  wire [$clog2(WORDS)-1:0] raddr,
  output wire [BITS-1:0]          rdata,
  input  wire                     wen,
  input  wire [$clog2(WORDS)-1:0] waddr,
  input  wire [BITS-1:0]          wdata
);

  generate
    if (WORDS == 128 && BITS == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({BITS{1'b1}})
      );
    end else begin : g_unsupported
      // Stop elaboration on a size the kit has no macro for
      sram_2p_size_has_no_macro u_macro ();
    end
  endgenerate

endmodule
