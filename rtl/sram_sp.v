// Single-port SRAM wrapper
module sram_sp #(
  parameter WORDS = 256,
  parameter BITS  = 256
) (
  input  wire                     clk,
  input  wire                     ce,
  input  wire                     we,
  input  wire [$clog2(WORDS)-1:0] addr,
  input  wire [BITS-1:0]          wdata,
  output wire [BITS-1:0]          rdata
);

  generate
    if (WORDS == 256 && BITS == 256) begin : g_256x256
      fakeram7_256x256 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
      fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else begin : g_unsupported
      // Stop elaboration on a size the kit has no macro for
      sram_sp_size_has_no_macro u_macro ();
    end
  endgenerate

endmodule
