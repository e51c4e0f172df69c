// SEC-DED (137,128) decoder
module secded_dec (
  input  wire [127:0] data_in,
  input  wire [8:0]   check_in,
  output reg  [127:0] data_out,
  output wire         corrected,
  output wire         uncorrectable
);

  // Code position of data bit index: the positions that are not powers of two
  function [7:0] position;
    input integer index;
    integer candidate;
    integer count;
    begin
      position = 8'd0;
      count = 0;
      for (candidate = 3; candidate <= 136; candidate = candidate + 1) begin
        if ((candidate & (candidate - 1)) != 0) begin
          if (count == index) begin
            position = candidate[7:0];
          end
          count = count + 1;
        end
      end
    end
  endfunction

  reg [7:0] syndrome;
  wire      parity;
  wire      in_range;
  integer   bit_index;

  // Recompute the check bits and compare
  always @* begin
    syndrome = check_in[7:0];
    for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin
      syndrome = syndrome ^ ({8{data_in[bit_index]}} & position(bit_index));
    end
  end

  assign parity = ^{data_in, check_in};
  assign in_range = syndrome <= 8'd136;

  // Classify
  assign corrected = parity && in_range;
  assign uncorrectable = (!parity && syndrome != 8'd0) || (parity && !in_range);

  // Invert the data bit that the syndrome points at
  always @* begin
    for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin
      data_out[bit_index] = data_in[bit_index] ^ (parity && syndrome == position(bit_index));
    end
  end

endmodule
