// AHB-Lite register file
module ahb_regs (
  input  wire         hclk,
  input  wire         hrst_n_s,

  input  wire         ahb_hsel,
  input  wire [11:0]  ahb_haddr,
  input  wire [1:0]   ahb_htrans,
  input  wire         ahb_hwrite,
  input  wire [2:0]   ahb_hsize,
  input  wire [31:0]  ahb_hwdata,
  input  wire         ahb_hready,
  output wire [31:0]  ahb_hrdata,
  output wire         ahb_hreadyout,
  output wire         ahb_hresp,

  input  wire         core_in_reset,
  input  wire         core_ready,
  input  wire         mem_ready,
  output wire         cache_en,
  output wire         count_en,
  output wire         inval_req,
  output wire [19:0]  inval_index,
  input  wire         inval_ack,
  output wire         snap_req,
  input  wire         snap_ack,
  input  wire [239:0] snap_data
);

  // Response state, without a reset of its own
  reg          hreadyout_q;
  reg          hresp_q;
  reg          wait_inval_q;
  reg          wait_snap_q;
  reg          ctrl_write_q;
  reg          inval_write_q;
  reg  [2:0]   counter_q;

  reg          hreadyout_d;
  reg          hresp_d;
  reg          wait_inval_d;
  reg          wait_snap_d;
  reg          ctrl_write_d;
  reg          inval_write_d;
  reg  [2:0]   counter_d;

  // Registers
  reg  [1:0]   ctrl_q;
  reg          inval_pending_q;
  reg          inval_req_q;
  reg  [19:0]  inval_index_q;
  reg          snap_req_q;
  reg  [79:0]  snapshot_high_q;
  reg  [31:0]  hrdata_q;
  reg  [31:0]  read_value;
  reg  [31:0]  snap_low_word;

  wire         in_reset;
  wire         taken;
  wire [3:0]   word;
  wire         size_ok;
  wire         mapped;
  wire         is_ctrl;
  wire         is_inval;
  wire         is_status;
  wire         is_counter;
  wire         is_low;
  wire [2:0]   counter_index;
  wire         inval_ack_seen;
  wire         snap_ack_seen;
  wire         core_ready_seen;
  wire         mem_ready_seen;
  wire         inval_busy;
  wire         inval_commit;
  wire         ctrl_commit;
  wire         snap_done;
  wire         status_busy;
  wire [1:0]   ctrl_now;

  // Synchronize the core side
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_inval_ack (
    .clk     (hclk),
    .rst_n_s (1'b1),
    .d       (inval_ack),
    .q       (inval_ack_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_snap_ack (
    .clk     (hclk),
    .rst_n_s (1'b1),
    .d       (snap_ack),
    .q       (snap_ack_seen)
  );

  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b00)) u_sync_ready (
    .clk     (hclk),
    .rst_n_s (hrst_n_s),
    .d       ({mem_ready, core_ready}),
    .q       ({mem_ready_seen, core_ready_seen})
  );

  // Decode the address phase
  assign in_reset = !hrst_n_s;
  assign taken = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word = ahb_haddr[5:2];
  assign size_ok = ahb_hsize == 3'd2;
  assign mapped = size_ok && ahb_haddr[11:6] == 6'd0;
  assign is_ctrl = mapped && word == 4'd0;
  assign is_inval = mapped && word == 4'd1;
  assign is_status = mapped && word == 4'd2;
  assign is_counter = mapped && word >= 4'd4 && word <= 4'd13;
  assign is_low = !word[0];
  assign counter_index = word[3:1] - 3'd2;

  // Hand-shake state
  assign inval_busy = inval_pending_q || inval_req_q || inval_ack_seen;
  assign snap_done = snap_req_q && snap_ack_seen;

  // Choose the response of the next cycle
  always @* begin
    hreadyout_d = 1'b1;
    hresp_d = 1'b0;
    wait_inval_d = 1'b0;
    wait_snap_d = 1'b0;
    ctrl_write_d = 1'b0;
    inval_write_d = 1'b0;
    counter_d = counter_q;

    if (wait_inval_q || wait_snap_q) begin
      if (in_reset || core_in_reset) begin
        hreadyout_d = 1'b0;
        hresp_d = 1'b1;
      end else if (wait_inval_q && !inval_busy) begin
        inval_write_d = 1'b1;
      end else if (wait_snap_q && snap_done) begin
        hreadyout_d = 1'b1;
      end else begin
        hreadyout_d = 1'b0;
        wait_inval_d = wait_inval_q;
        wait_snap_d = wait_snap_q;
        inval_write_d = inval_write_q;
      end
    end else if (!hreadyout_q) begin
      hresp_d = 1'b1;
    end else if (taken) begin
      if (in_reset) begin
        hreadyout_d = 1'b0;
        hresp_d = 1'b1;
      end else if (is_inval && ahb_hwrite) begin
        if (core_in_reset) begin
          hreadyout_d = 1'b0;
          hresp_d = 1'b1;
        end else begin
          hreadyout_d = !inval_busy;
          wait_inval_d = inval_busy;
          inval_write_d = 1'b1;
        end
      end else if (is_counter && is_low && !ahb_hwrite) begin
        hreadyout_d = 1'b0;
        hresp_d = core_in_reset;
        wait_snap_d = !core_in_reset;
        counter_d = counter_index;
      end else if (is_ctrl && ahb_hwrite) begin
        ctrl_write_d = 1'b1;
      end
    end
  end

  always @(posedge hclk) begin
    hreadyout_q <= hreadyout_d;
    hresp_q <= hresp_d;
    wait_inval_q <= wait_inval_d;
    wait_snap_q <= wait_snap_d;
    ctrl_write_q <= ctrl_write_d;
    inval_write_q <= inval_write_d;
    counter_q <= counter_d;
  end

  // Commit writes at the end of their data phase
  assign ctrl_commit = ctrl_write_q && hreadyout_q && !hresp_q;
  assign inval_commit = inval_write_q && hreadyout_q && !hresp_q;

  always @(posedge hclk) begin
    if (!hrst_n_s) begin
      ctrl_q <= 2'b11;
    end else if (ctrl_commit) begin
      ctrl_q <= ahb_hwdata[1:0];
    end
  end

  // Pass the invalidate to the core, four-phase
  always @(posedge hclk) begin
    if (!hrst_n_s) begin
      inval_pending_q <= 1'b0;
      inval_req_q <= 1'b0;
      inval_index_q <= 20'd0;
    end else begin
      if (core_in_reset) begin
        inval_pending_q <= 1'b0;
      end else if (inval_commit) begin
        inval_pending_q <= 1'b1;
      end else if (!inval_req_q && !inval_ack_seen) begin
        inval_pending_q <= 1'b0;
      end

      if (core_in_reset) begin
        inval_req_q <= 1'b0;
      end else if (inval_ack_seen) begin
        inval_req_q <= 1'b0;
      end else if (inval_pending_q) begin
        inval_req_q <= 1'b1;
      end

      if (inval_commit) begin
        inval_index_q <= ahb_hwdata[19:0];
      end
    end
  end

  // Take a counter snapshot, four-phase
  always @(posedge hclk) begin
    if (!hrst_n_s) begin
      snap_req_q <= 1'b0;
    end else if (core_in_reset || snap_done) begin
      snap_req_q <= 1'b0;
    end else if (wait_snap_q && !snap_ack_seen) begin
      snap_req_q <= 1'b1;
    end
  end

  // Keep only the high words, because every low word read takes a new copy
  always @(posedge hclk) begin
    if (!hrst_n_s) begin
      snapshot_high_q <= 80'd0;
    end else if (snap_done) begin
      snapshot_high_q <= {snap_data[239:224], snap_data[191:176], snap_data[143:128], snap_data[95:80], snap_data[47:32]};
    end
  end

  // Select read data
  assign ctrl_now = ctrl_commit ? ahb_hwdata[1:0] : ctrl_q;
  assign status_busy = inval_busy || inval_commit;

  always @* begin
    case (counter_q)
      3'd0:    snap_low_word = snap_data[31:0];
      3'd1:    snap_low_word = snap_data[79:48];
      3'd2:    snap_low_word = snap_data[127:96];
      3'd3:    snap_low_word = snap_data[175:144];
      default: snap_low_word = snap_data[223:192];
    endcase
  end

  always @* begin
    read_value = 32'd0;
    if (!ahb_hwrite) begin
      if (is_ctrl) begin
        read_value = {30'd0, ctrl_now};
      end else if (is_status) begin
        read_value = {29'd0, mem_ready_seen, core_ready_seen, status_busy};
      end else if (is_counter && !is_low) begin
        case (counter_index)
          3'd0:    read_value = {16'd0, snapshot_high_q[15:0]};
          3'd1:    read_value = {16'd0, snapshot_high_q[31:16]};
          3'd2:    read_value = {16'd0, snapshot_high_q[47:32]};
          3'd3:    read_value = {16'd0, snapshot_high_q[63:48]};
          default: read_value = {16'd0, snapshot_high_q[79:64]};
        endcase
      end
    end
  end

  always @(posedge hclk) begin
    if (!hrst_n_s) begin
      hrdata_q <= 32'd0;
    end else if (wait_snap_q && snap_done) begin
      hrdata_q <= snap_low_word;
    end else if (taken && hreadyout_q) begin
      hrdata_q <= read_value;
    end
  end

  // Drive the ports
  assign ahb_hrdata = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign cache_en = ctrl_q[0];
  assign count_en = ctrl_q[1];
  assign inval_req = inval_req_q;
  assign inval_index = inval_index_q;
  assign snap_req = snap_req_q;

endmodule
