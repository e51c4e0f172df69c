# Base grade of release 1.5: the sources of both grades at a 0.889 ns core clock, laid out again
include = "signoff/adj_resolver.limits.toml"
design = "build/base/design.json"

[files]
synth = "build/base/synth/adj_resolver.v"
def = "build/base/flow/adj_resolver.def"
gds = "build/base/flow/adj_resolver.gds"

# Drop-in for release 1.1: the same outline, ports, pins and pin order
[frozen]
start = "build/eco/flow/adj_resolver.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the level replaces release 1.1 in the same slice floorplan, so only what the slice sees is held; cells, macros and the grid below M8 may move"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after global placement; scan_in is unread and scan_out tied low in the RTL"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every read is one 16-byte INCR beat at index x 16, so ARLEN, ARSIZE, ARBURST and the low address bits are fixed"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]", "axi_rlast", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "EXOKAY counts as OKAY and RLAST is ignored because every read has one beat; the register file ignores address bits 1:0, tells transfers apart by HTRANS[1] alone, and has no field above bit 19"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n", "hrst_n"]
modes = ["func"]
reason = "each reset port asserts asynchronously into the two-flop reset synchronizer of every domain that takes it, whose output reaches the domain's logic only through a further two-flop stage of that clock, at assertion and at release"

[[crossing]]
scheme = "synchroniser"
from = ["u_rsync_core_view.view_q", "u_rsync_mem_view.view_q"]
reason = "each domain's reset view, set with its synchronized reset and held 24 edges after it, into the far domain's one two-flop synchronizer, which both FIFOs and the units read"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.wr_gray_q", "u_req_fifo.rd_gray_q", "u_fill_fifo.wr_gray_q", "u_fill_fifo.rd_gray_q"]
gated_by = ["u_rsync_core_view.view_q", "u_rsync_core_view.far_held_q", "u_rsync_mem_view.view_q", "u_rsync_mem_view.far_held_q"]
reason = "FIFO Gray pointers into two-flop synchronizers, which each side clears while it is held by its own reset view or by its register of the far view"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ctrl_q", "u_regs.inval_req_q", "u_regs.snap_req_q"]
reason = "CTRL bits and the invalidate and snapshot requests into the core domain's two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_seq.inval_ack", "u_stats.snap_ack", "u_seq.core_ready", "mem_ready_q"]
reason = "invalidate and snapshot acknowledges and the core and memory ready flags into the register file's two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.storage", "u_fill_fifo.storage"]
reason = "FIFO words are read only at the head, below the write pointer that the read side has synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_regs.inval_index_q"]
reason = "the invalidate index is held while the request is high and is taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_stats.snap_data", "u_stats.snap_last_err"]
reason = "the counter snapshot and the last-failure copy are held while the acknowledge is high and are read after the synchronized acknowledge. A core reset clears the acknowledge at once, while the register file can still take the copy at up to two hclk edges after that; the reset therefore clears the copy only while the synchronized request is low, and after a reset no new copy is taken until the request has been seen low, which the register file lowers only after it has taken the copy or seen the reset"

[[crossing]]
scheme = "static"
from = ["test_core_pulses", "test_mem_pulses"]
reason = "the tester sets the capture pulse counts in shift, and they stay fixed while the controllers count"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_core.pll_enable_q", "u_occ_mem.pll_enable_q"]
modes = ["shift"]
reason = "each controller's PLL-side enable into the two-flop enable chain of its test side, which runs on scan_clk in shift"

