// Cache bank
module cache_bank #(
  parameter BANK = 0
) (
  input  wire         clk,
  input  wire         rst_n_s,
  input  wire         cache_en,

  // Operation register S1
  input  wire         op_lookup,
  input  wire         op_fill,
  input  wire         op_inval,
  input  wire         op_sweep,
  input  wire [19:0]  op_index,

  // Fill install from the PMT
  input  wire         install_live,
  input  wire [127:0] fill_data,

  // Compare result S3
  output reg          hit,
  output reg  [127:0] data
);

  localparam [1:0] BANK_ID = BANK;

  wire [31:0]  tag_rdata;
  wire [255:0] data_rdata;

  reg          s2_lookup_q;
  reg          s2_fill_q;
  reg          s2_inval_q;
  reg  [9:0]   s2_tag_q;
  reg  [7:0]   s2_set_q;

  reg          s3_fill_q;
  reg          s3_inval_q;
  reg          s3_way_q;
  reg  [7:0]   s3_set_q;
  reg  [22:0]  s3_tag_row_q;

  // Decode the operation for this bank
  wire mine      = op_index[1:0] == BANK_ID;
  wire rd_lookup = op_lookup && mine;
  wire rd_fill   = op_fill && mine;
  wire rd_inval  = op_inval && mine;

  always @(posedge clk) begin
    if (!rst_n_s) begin
      s2_lookup_q <= 1'b0;
      s2_fill_q <= 1'b0;
      s2_inval_q <= 1'b0;
    end else begin
      s2_lookup_q <= rd_lookup;
      s2_fill_q <= rd_fill;
      s2_inval_q <= rd_inval;
    end
  end

  always @(posedge clk) begin
    s2_tag_q <= op_index[19:10];
    s2_set_q <= op_index[9:2];
  end

  // Compare both ways
  wire       victim = tag_rdata[22];
  wire       valid1 = tag_rdata[21];
  wire [9:0] tag1   = tag_rdata[20:11];
  wire       valid0 = tag_rdata[10];
  wire [9:0] tag0   = tag_rdata[9:0];

  wire hit0 = valid0 && tag0 == s2_tag_q;
  wire hit1 = valid1 && tag1 == s2_tag_q;

  // Choose the fill way: the way holding the tag, an invalid way, the victim
  wire fill_way = hit0    ? 1'b0 :
                  hit1    ? 1'b1 :
                  !valid0 ? 1'b0 :
                  !valid1 ? 1'b1 :
                            victim;

  // Build the new tag row
  wire [22:0] fill_row = fill_way ? {1'b0, 1'b1, s2_tag_q, valid0, tag0} :
                                    {1'b1, valid1, tag1, 1'b1, s2_tag_q};
  wire [22:0] inval_row = {victim, valid1 && !hit1, tag1, valid0 && !hit0, tag0};

  // Keep the hit way for a lookup, the way not filled for a fill
  wire way_select = s2_fill_q ? !fill_way : hit1;

  always @(posedge clk) begin
    if (!rst_n_s) begin
      hit <= 1'b0;
      s3_fill_q <= 1'b0;
      s3_inval_q <= 1'b0;
    end else begin
      hit <= s2_lookup_q && cache_en && (hit0 || hit1);
      s3_fill_q <= s2_fill_q;
      s3_inval_q <= s2_inval_q && (hit0 || hit1);
    end
  end

  always @(posedge clk) begin
    if (s2_lookup_q || s2_fill_q) begin
      data <= way_select ? data_rdata[255:128] : data_rdata[127:0];
    end
  end

  always @(posedge clk) begin
    if (s2_fill_q || s2_inval_q) begin
      s3_way_q <= fill_way;
      s3_set_q <= s2_set_q;
      s3_tag_row_q <= s2_fill_q ? fill_row : inval_row;
    end
  end

  // Write the row back three edges after the read
  wire wr_data = s3_fill_q && install_live && cache_en;
  wire wr_tag  = wr_data || s3_inval_q;

  wire        tag_ce    = wr_tag || op_sweep || rd_lookup || rd_fill || rd_inval;
  wire        tag_we    = wr_tag || op_sweep;
  wire [7:0]  tag_addr  = wr_tag ? s3_set_q : op_index[9:2];
  wire [31:0] tag_wdata = op_sweep ? 32'd0 : {9'd0, s3_tag_row_q};

  wire         data_ce    = wr_data || rd_lookup || rd_fill;
  wire [7:0]   data_addr  = wr_data ? s3_set_q : op_index[9:2];
  wire [255:0] data_wdata = s3_way_q ? {fill_data, data} : {data, fill_data};

  sram_sp #(
    .WORDS (256),
    .BITS  (32)
  ) u_tag (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  sram_sp #(
    .WORDS (256),
    .BITS  (256)
  ) u_data (
    .clk   (clk),
    .ce    (data_ce),
    .we    (wr_data),
    .addr  (data_addr),
    .wdata (data_wdata),
    .rdata (data_rdata)
  );

endmodule
