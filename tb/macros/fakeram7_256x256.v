// Simulation model of fakeram7_256x256
module fakeram7_256x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] rows [0:255];

  // Write a whole row, or read one at the rising edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        rows[addr_in] <= wd_in;
        rd_out <= {256{1'bx}};
      end else begin
        rd_out <= rows[addr_in];
      end
    end
  end

endmodule
