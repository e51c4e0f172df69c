// Adjacency resolver
module adj_resolver #(
  parameter PMT_ENTRIES = 48
) (
  // Clocks and resets
  input  wire         core_clk,
  input  wire         mem_clk,
  input  wire         hclk,
  input  wire         scan_clk,
  input  wire         core_rst_n,
  input  wire         mem_rst_n,
  input  wire         hrst_n,

  // FIB input
  input  wire         fib_valid,
  output wire         fib_ready,
  input  wire [63:0]  fib_handle,
  input  wire [19:0]  fib_index,

  // Rewrite output
  output wire         rw_valid,
  input  wire         rw_ready,
  output wire [63:0]  rw_handle,
  output wire [127:0] rw_adj,

  // AXI4 read master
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
  input  wire [8:0]   axi_ruser,

  // AHB-Lite slave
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

  // Test
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire         test_core_pulses,
  input  wire         test_mem_pulses,
  input  wire [23:0]  scan_in,
  output wire [23:0]  scan_out
);

  // Clock roots
  wire core_root;
  wire mem_root;
  wire hclk_root;

  // Synchronized resets
  wire core_rst_n_s;
  wire mem_rst_n_s;
  wire h_rst_n_s;
  wire core_rst_n_h;

  // Register file to core
  wire         cache_en_h;
  wire         count_en_h;
  wire         inval_req;
  wire [19:0]  inval_index;
  wire         inval_ack;
  wire         snap_req;
  wire         snap_ack;
  wire [239:0] snap_data;
  wire         core_ready;
  wire         mem_ready;

  // Synchronized control bits
  wire cache_en;
  wire count_en;

  // Operation register S1
  wire         op_lookup;
  wire         op_fill;
  wire         op_inval;
  wire         op_sweep;
  wire [19:0]  op_index_pair0;
  wire [19:0]  op_index_pair1;
  wire [19:0]  op_index_pmt;
  wire [6:0]   op_order;
  wire [63:0]  op_handle;

  // Banks
  wire [3:0]   bank_hit;
  wire [127:0] bank0_data;
  wire [127:0] bank1_data;
  wire [127:0] bank2_data;
  wire [127:0] bank3_data;

  // PMT
  wire [6:0]   pmt_free_count;
  wire         walk_req;
  wire         install_req;
  wire [19:0]  install_index;
  wire         install_live;
  wire [127:0] fill_buffer;
  wire         walk_wen;
  wire [6:0]   walk_order;
  wire         resolve_busy;
  wire [1:0]   order_room;

  wire         inc_hit;
  wire         inc_miss;
  wire         inc_coal;
  wire         inc_corr;
  wire         inc_uncorr;

  // Request FIFO
  wire         req_wr_valid;
  wire         req_wr_ready;
  wire [25:0]  req_wr_data;
  wire         req_rd_valid;
  wire         req_rd_ready;
  wire [25:0]  req_rd_data;
  wire         req_wr_stop;
  wire         req_rd_stop;
  wire         req_rd_far_reset;
  wire         req_wr_far_reset;

  // Fill FIFO
  wire         fill_wr_valid;
  wire         fill_wr_ready;
  wire [135:0] fill_wr_data;
  wire         fill_rd_valid;
  wire         fill_rd_ready;
  wire [135:0] fill_rd_data;
  wire         fill_wr_stop;
  wire         fill_rd_stop;
  wire         fill_rd_far_reset;
  wire         fill_wr_far_reset;

  // Clock controllers and the hclk test mux
  occ u_occ_core (
    .pll_clk   (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulses    (test_core_pulses),
    .rst_n     (core_rst_n),
    .clk_out   (core_root)
  );

  occ u_occ_mem (
    .pll_clk   (mem_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .pulses    (test_mem_pulses),
    .rst_n     (mem_rst_n),
    .clk_out   (mem_root)
  );

  clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (hclk_root)
  );

  // Reset synchronizers
  reset_sync u_rsync_core (
    .clk       (core_root),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_s   (core_rst_n_s)
  );

  reset_sync u_rsync_mem (
    .clk       (mem_root),
    .rst_n     (mem_rst_n),
    .test_mode (test_mode),
    .rst_n_s   (mem_rst_n_s)
  );

  reset_sync u_rsync_h (
    .clk       (hclk_root),
    .rst_n     (hrst_n),
    .test_mode (test_mode),
    .rst_n_s   (h_rst_n_s)
  );

  reset_sync u_rsync_core_h (
    .clk       (hclk_root),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst_n_s   (core_rst_n_h)
  );

  // Sequencer
  ingress_seq u_seq (
    .clk            (core_root),
    .rst_n_s        (core_rst_n_s),
    .fib_valid      (fib_valid),
    .fib_ready      (fib_ready),
    .fib_handle     (fib_handle),
    .fib_index      (fib_index),
    .cache_en_async (cache_en_h),
    .count_en_async (count_en_h),
    .inval_req      (inval_req),
    .inval_index    (inval_index),
    .inval_ack      (inval_ack),
    .core_ready     (core_ready),
    .cache_en       (cache_en),
    .count_en       (count_en),
    .order_room     (order_room),
    .pmt_free_count (pmt_free_count),
    .walk_req       (walk_req),
    .install_req    (install_req),
    .install_index  (install_index),
    .op_lookup      (op_lookup),
    .op_fill        (op_fill),
    .op_inval       (op_inval),
    .op_sweep       (op_sweep),
    .op_index_pair0 (op_index_pair0),
    .op_index_pair1 (op_index_pair1),
    .op_index_pmt   (op_index_pmt),
    .op_order       (op_order),
    .op_handle      (op_handle)
  );

  // Cache banks
  cache_bank #(
    .BANK (0)
  ) u_bank0 (
    .clk          (core_root),
    .rst_n_s      (core_rst_n_s),
    .cache_en     (cache_en),
    .op_lookup    (op_lookup),
    .op_fill      (op_fill),
    .op_inval     (op_inval),
    .op_sweep     (op_sweep),
    .op_index     (op_index_pair0),
    .install_live (install_live),
    .fill_data    (fill_buffer),
    .hit          (bank_hit[0]),
    .data         (bank0_data)
  );

  cache_bank #(
    .BANK (1)
  ) u_bank1 (
    .clk          (core_root),
    .rst_n_s      (core_rst_n_s),
    .cache_en     (cache_en),
    .op_lookup    (op_lookup),
    .op_fill      (op_fill),
    .op_inval     (op_inval),
    .op_sweep     (op_sweep),
    .op_index     (op_index_pair0),
    .install_live (install_live),
    .fill_data    (fill_buffer),
    .hit          (bank_hit[1]),
    .data         (bank1_data)
  );

  cache_bank #(
    .BANK (2)
  ) u_bank2 (
    .clk          (core_root),
    .rst_n_s      (core_rst_n_s),
    .cache_en     (cache_en),
    .op_lookup    (op_lookup),
    .op_fill      (op_fill),
    .op_inval     (op_inval),
    .op_sweep     (op_sweep),
    .op_index     (op_index_pair1),
    .install_live (install_live),
    .fill_data    (fill_buffer),
    .hit          (bank_hit[2]),
    .data         (bank2_data)
  );

  cache_bank #(
    .BANK (3)
  ) u_bank3 (
    .clk          (core_root),
    .rst_n_s      (core_rst_n_s),
    .cache_en     (cache_en),
    .op_lookup    (op_lookup),
    .op_fill      (op_fill),
    .op_inval     (op_inval),
    .op_sweep     (op_sweep),
    .op_index     (op_index_pair1),
    .install_live (install_live),
    .fill_data    (fill_buffer),
    .hit          (bank_hit[3]),
    .data         (bank3_data)
  );

  // Pending-miss table
  pmt #(
    .PMT_ENTRIES (PMT_ENTRIES)
  ) u_pmt (
    .clk           (core_root),
    .rst_n_s       (core_rst_n_s),
    .cache_en      (cache_en),
    .op_lookup     (op_lookup),
    .op_fill       (op_fill),
    .op_inval      (op_inval),
    .op_index      (op_index_pmt),
    .op_order      (op_order),
    .bank_hit      (bank_hit),
    .free_count    (pmt_free_count),
    .walk_req      (walk_req),
    .install_req   (install_req),
    .install_index (install_index),
    .install_live  (install_live),
    .fill_buffer   (fill_buffer),
    .resolve_busy  (resolve_busy),
    .walk_wen      (walk_wen),
    .walk_order    (walk_order),
    .req_valid     (req_wr_valid),
    .req_ready     (req_wr_ready),
    .req_data      (req_wr_data),
    .req_stop      (req_wr_stop),
    .fill_valid    (fill_rd_valid),
    .fill_ready    (fill_rd_ready),
    .fill_data     (fill_rd_data),
    .fill_stop     (fill_rd_stop),
    .inc_hit       (inc_hit),
    .inc_miss      (inc_miss),
    .inc_coal      (inc_coal),
    .inc_corr      (inc_corr),
    .inc_uncorr    (inc_uncorr)
  );

  // Reorder buffer
  rob u_rob (
    .clk          (core_root),
    .rst_n_s      (core_rst_n_s),
    .op_lookup    (op_lookup),
    .op_order     (op_order),
    .op_handle    (op_handle),
    .bank_hit     (bank_hit),
    .bank0_data   (bank0_data),
    .bank1_data   (bank1_data),
    .bank2_data   (bank2_data),
    .bank3_data   (bank3_data),
    .walk_wen     (walk_wen),
    .walk_order   (walk_order),
    .walk_data    (fill_buffer),
    .resolve_busy (resolve_busy),
    .order_room   (order_room),
    .rw_valid     (rw_valid),
    .rw_ready     (rw_ready),
    .rw_handle    (rw_handle),
    .rw_adj       (rw_adj)
  );

  // Counters
  stat_counters u_stats (
    .clk        (core_root),
    .rst_n_s    (core_rst_n_s),
    .count_en   (count_en),
    .inc_hit    (inc_hit),
    .inc_miss   (inc_miss),
    .inc_coal   (inc_coal),
    .inc_corr   (inc_corr),
    .inc_uncorr (inc_uncorr),
    .snap_req   (snap_req),
    .snap_ack   (snap_ack),
    .snap_data  (snap_data)
  );

  // Request FIFO, core to mem
  async_fifo #(
    .WIDTH (26),
    .DEPTH (4)
  ) u_req_fifo (
    .wr_clk       (core_root),
    .wr_rst_n_s   (core_rst_n_s),
    .wr_valid     (req_wr_valid),
    .wr_ready     (req_wr_ready),
    .wr_data      (req_wr_data),
    .rd_clk       (mem_root),
    .rd_rst_n_s   (mem_rst_n_s),
    .rd_valid     (req_rd_valid),
    .rd_ready     (req_rd_ready),
    .rd_data      (req_rd_data),
    .wr_stop      (req_wr_stop),
    .rd_stop      (req_rd_stop),
    .rd_far_reset (req_rd_far_reset),
    .wr_far_reset (req_wr_far_reset)
  );

  // Fill FIFO, mem to core
  async_fifo #(
    .WIDTH (136),
    .DEPTH (4)
  ) u_fill_fifo (
    .wr_clk       (mem_root),
    .wr_rst_n_s   (mem_rst_n_s),
    .wr_valid     (fill_wr_valid),
    .wr_ready     (fill_wr_ready),
    .wr_data      (fill_wr_data),
    .rd_clk       (core_root),
    .rd_rst_n_s   (core_rst_n_s),
    .rd_valid     (fill_rd_valid),
    .rd_ready     (fill_rd_ready),
    .rd_data      (fill_rd_data),
    .wr_stop      (fill_wr_stop),
    .rd_stop      (fill_rd_stop),
    .rd_far_reset (fill_rd_far_reset),
    .wr_far_reset (fill_wr_far_reset)
  );

  // Memory side
  axi_rd_master u_axi (
    .clk           (mem_root),
    .rst_n_s       (mem_rst_n_s),
    .req_valid     (req_rd_valid),
    .req_ready     (req_rd_ready),
    .req_data      (req_rd_data),
    .req_far_reset (req_rd_far_reset),
    .fill_valid    (fill_wr_valid),
    .fill_ready    (fill_wr_ready),
    .fill_data     (fill_wr_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_ruser     (axi_ruser)
  );

  reg mem_ready_q;

  // Register the memory side's ready flag in its own domain, so that one
  // flop feeds the register file's synchronizer
  always @(posedge mem_root) begin
    if (!mem_rst_n_s) begin
      mem_ready_q <= 1'b0;
    end else begin
      mem_ready_q <= !req_rd_stop && !fill_wr_stop;
    end
  end

  assign mem_ready = mem_ready_q;

  // Register file
  ahb_regs u_regs (
    .hclk          (hclk_root),
    .hrst_n_s      (h_rst_n_s),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .core_in_reset (!core_rst_n_h),
    .core_ready    (core_ready),
    .mem_ready     (mem_ready),
    .cache_en      (cache_en_h),
    .count_en      (count_en_h),
    .inval_req     (inval_req),
    .inval_index   (inval_index),
    .inval_ack     (inval_ack),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_data     (snap_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = 24'd0;

endmodule
