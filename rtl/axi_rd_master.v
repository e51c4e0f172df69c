// AXI read master with SEC-DED check
module axi_rd_master (
  input  wire         clk,
  input  wire         rst_n_s,

  input  wire         req_valid,
  output wire         req_ready,
  input  wire [25:0]  req_data,
  input  wire         req_far_reset,

  output wire         fill_valid,
  input  wire         fill_ready,
  output wire [135:0] fill_data,

  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [5:0]   axi_arid,
  output wire [23:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  output wire [2:0]   axi_arsize,
  output wire [1:0]   axi_arburst,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [5:0]   axi_rid,
  input  wire [127:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,
  input  wire [8:0]   axi_ruser
);

  localparam [1:0] STATUS_OK            = 2'd0;
  localparam [1:0] STATUS_CORRECTED     = 2'd1;
  localparam [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam [1:0] STATUS_ERROR         = 2'd3;

  reg          ar_valid_q;
  reg  [5:0]   ar_id_q;
  reg  [19:0]  ar_index_q;
  reg          ar_fire_q;
  reg  [6:0]   outstanding_q;
  reg          far_reset_q;
  reg          draining_q;
  reg          rready_q;

  reg          capture_valid_q;
  reg          capture_drop_q;
  reg  [5:0]   capture_id_q;
  reg  [127:0] capture_data_q;
  reg  [8:0]   capture_check_q;
  reg          capture_error_q;

  reg          check_valid_q;
  reg          check_drop_q;
  reg  [5:0]   check_id_q;
  reg  [1:0]   check_status_q;
  reg  [127:0] check_data_q;

  wire         request_take;
  wire         ar_fire;
  wire         beat_take;
  wire         fill_write;
  wire         drain_start;
  wire         drained;
  wire [127:0] corrected_data;
  wire         ecc_corrected;
  wire         ecc_uncorrectable;
  wire         failed;

  // Start a drain when the core is seen entering reset
  assign drain_start = req_far_reset && !far_reset_q;

  // Count only registered handshakes, so the counter stays off the pin paths
  assign drained = outstanding_q == 7'd0 && !ar_valid_q && !ar_fire_q && !capture_valid_q;

  always @(posedge clk) begin
    if (!rst_n_s) begin
      far_reset_q <= 1'b1;
      draining_q <= 1'b0;
    end else begin
      far_reset_q <= req_far_reset;
      if (drain_start) begin
        draining_q <= 1'b1;
      end else if (drained) begin
        draining_q <= 1'b0;
      end
    end
  end

  // Hold the address until the handshake
  assign req_ready = rst_n_s && !ar_valid_q && !draining_q && !drain_start;
  assign request_take = req_valid && req_ready;
  assign ar_fire = ar_valid_q && axi_arready;

  always @(posedge clk) begin
    if (!rst_n_s) begin
      ar_valid_q <= 1'b0;
      ar_fire_q <= 1'b0;
    end else begin
      ar_fire_q <= ar_fire;
      if (request_take) begin
        ar_valid_q <= 1'b1;
      end else if (ar_fire) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (request_take) begin
      ar_id_q <= req_data[25:20];
      ar_index_q <= req_data[19:0];
    end
  end

  assign axi_arvalid = ar_valid_q && rst_n_s;
  assign axi_arid = ar_id_q;
  assign axi_araddr = {ar_index_q, 4'b0000};
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // Track reads in flight
  always @(posedge clk) begin
    if (!rst_n_s) begin
      outstanding_q <= 7'd0;
    end else if (ar_fire_q && !capture_valid_q) begin
      outstanding_q <= outstanding_q + 7'd1;
    end else if (!ar_fire_q && capture_valid_q) begin
      outstanding_q <= outstanding_q - 7'd1;
    end
  end

  // Accept a beat only while the fill FIFO has room for it. The pipeline then
  // holds one beat at a time, ample for one read per entry round trip. Dropped
  // beats need no room.
  assign beat_take = axi_rvalid && axi_rready;
  assign fill_write = fill_valid && fill_ready;

  always @(posedge clk) begin
    if (!rst_n_s) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= !beat_take && !capture_valid_q && !check_valid_q && (fill_ready || draining_q);
    end
  end

  assign axi_rready = rready_q && rst_n_s;

  // Register the beat at the pins
  always @(posedge clk) begin
    if (!rst_n_s) begin
      capture_valid_q <= 1'b0;
      capture_drop_q <= 1'b0;
    end else begin
      capture_valid_q <= beat_take;
      capture_drop_q <= draining_q || drain_start;
    end
  end

  always @(posedge clk) begin
    if (beat_take) begin
      capture_id_q <= axi_rid;
      capture_data_q <= axi_rdata;
      capture_check_q <= axi_ruser;
      capture_error_q <= axi_rresp[1];
    end
  end

  // Check and correct
  secded_dec u_ecc (
    .data_in       (capture_data_q),
    .check_in      (capture_check_q),
    .data_out      (corrected_data),
    .corrected     (ecc_corrected),
    .uncorrectable (ecc_uncorrectable)
  );

  assign failed = capture_error_q || ecc_uncorrectable;

  always @(posedge clk) begin
    if (!rst_n_s) begin
      check_valid_q <= 1'b0;
      check_drop_q <= 1'b0;
    end else if (capture_valid_q) begin
      check_valid_q <= 1'b1;
      check_drop_q <= capture_drop_q || drain_start;
    end else if (fill_write || check_drop_q) begin
      check_valid_q <= 1'b0;
      check_drop_q <= 1'b0;
    end else if (drain_start) begin
      check_drop_q <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (capture_valid_q) begin
      check_id_q <= capture_id_q;
      check_data_q <= failed ? 128'd0 : corrected_data;
      if (capture_error_q) begin
        check_status_q <= STATUS_ERROR;
      end else if (ecc_uncorrectable) begin
        check_status_q <= STATUS_UNCORRECTABLE;
      end else if (ecc_corrected) begin
        check_status_q <= STATUS_CORRECTED;
      end else begin
        check_status_q <= STATUS_OK;
      end
    end
  end

  // Write the fill
  assign fill_valid = check_valid_q && !check_drop_q && rst_n_s;
  assign fill_data = {check_id_q, check_status_q, check_data_q};

endmodule
