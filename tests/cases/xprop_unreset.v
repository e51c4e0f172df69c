// A ready flag that no reset reaches, and an ungated scan output
module adj_resolver (ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hsel,
    ahb_hwrite,
    axi_arready,
    axi_arvalid,
    axi_rlast,
    axi_rready,
    axi_rvalid,
    core_clk,
    core_rst_n,
    fib_ready,
    fib_valid,
    hclk,
    hrst_n,
    mem_clk,
    mem_rst_n,
    rw_ready,
    rw_valid,
    scan_clk,
    scan_en,
    test_core_pulses,
    test_mem_pulses,
    test_mode,
    ahb_haddr,
    ahb_hrdata,
    ahb_hsize,
    ahb_htrans,
    ahb_hwdata,
    axi_araddr,
    axi_arburst,
    axi_arid,
    axi_arlen,
    axi_arsize,
    axi_rdata,
    axi_rid,
    axi_rresp,
    axi_ruser,
    fib_handle,
    fib_index,
    rw_adj,
    rw_handle,
    scan_in,
    scan_out);
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 input ahb_hsel;
 input ahb_hwrite;
 input axi_arready;
 output axi_arvalid;
 input axi_rlast;
 output axi_rready;
 input axi_rvalid;
 input core_clk;
 input core_rst_n;
 output fib_ready;
 input fib_valid;
 input hclk;
 input hrst_n;
 input mem_clk;
 input mem_rst_n;
 input rw_ready;
 output rw_valid;
 input scan_clk;
 input scan_en;
 input test_core_pulses;
 input test_mem_pulses;
 input test_mode;
 input [11:0] ahb_haddr;
 output [31:0] ahb_hrdata;
 input [2:0] ahb_hsize;
 input [1:0] ahb_htrans;
 input [31:0] ahb_hwdata;
 output [23:0] axi_araddr;
 output [1:0] axi_arburst;
 output [5:0] axi_arid;
 output [7:0] axi_arlen;
 output [2:0] axi_arsize;
 input [127:0] axi_rdata;
 input [5:0] axi_rid;
 input [1:0] axi_rresp;
 input [8:0] axi_ruser;
 input [63:0] fib_handle;
 input [19:0] fib_index;
 output [127:0] rw_adj;
 output [63:0] rw_handle;
 input [23:0] scan_in;
 output [23:0] scan_out;

 wire fib_ready_n;

 DFFHQNx1_ASAP7_75t_R \u_seq.ready_q  (.CLK(core_clk), .D(fib_ready), .QN(fib_ready_n));
 INVx1_ASAP7_75t_R \u_seq.ready_inv  (.A(fib_ready_n), .Y(fib_ready));
 BUFx2_ASAP7_75t_R \scan_out0_buf  (.A(fib_ready_n), .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R \u_rob.valid_tie  (.L(rw_valid));
 assign axi_arvalid = 1'b0;
 assign axi_rready = 1'b0;
 assign ahb_hreadyout = 1'b1;
 assign ahb_hresp = 1'b0;
 assign scan_out[23:1] = 23'd0;
endmodule
