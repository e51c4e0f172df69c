First route
===========

Runs 6 and 7 take the committed placement of run 5 through the clock trees,
timing repair at both corners, global and detailed routing, filler cells and
the GDS merge. Every stage runs from the root make file (``make cts``,
``make route``, ``make final``), and the whole way from placement to GDS
takes about two minutes on eight threads. Both layouts route with no
violation, meet setup and hold in functional mode at every corner, and keep
the clock insertion and skew inside their limits. Run 6 went through the
first whole sign-off, which fails on test-mode timing, IR drop, the bench
and stale pending rows. Run 7, now the committed flow, balances the trees
for scan shift and was checked with the slack and electrical checks alone.

Clock trees
-----------

``flow/clock_tree.tcl`` runs before the tree builder. It finds each root by
its pin (``u_occ_core.u_out_mux.u_cell/Y``, ``u_occ_mem.u_out_mux.u_cell/Y``
and ``u_hclk_mux.u_cell/Y``), estimates clock wires on M5, takes the twelve
macros' 16 clock pins off the roots, and hands the builder the nets of every
clock source as its list of trees. Without that list the builder balanced
each controller's own flops against the whole domain and delayed them by
about 310 ps, so the half-cycle path from ``pll_enable_q`` into the
controller's clock gate missed by 31 ps at SS.

``flow/post_cts.tcl`` then completes the trees:

* each macro gets a buffer of its own beside its clock pins, fed from the net
  that drives the nearest leaf buffer. A macro clock pin loads 25 fF, and
  hung straight on a leaf net 39 um away it came 120 ps after the registers
  beside it. Where the macro still comes more than 20 ps late, its buffer
  moves one level up the tree (once, for ``u_rob.u_adj_hi``).
* the single root buffer of each tree is put beside its controller. It
  carries the whole tree, so its place moves every sink alike.
* in run 7, the memory and hclk roots are delayed by buffers until each tree
  reaches its registers with the core tree on average (4 buffers on mem and
  6 on hclk, which also makes up for the controller's clock gate and mux).
  In shift every domain runs on scan_clk, and the paths between domains are
  timed for hold there.
* the 48 ports that met logic with no buffer (the scan ports, ``scan_en``
  and ``test_mode``, which were wired after the flow's port buffering or are
  held by case analysis) get one, kept out of repair. In run 7 each scan
  input gets three, since its only hold check is in shift.
* the constraints are read again with the tree standing, timing is repaired
  at SS and FF with a hold margin of 15 ps, and the cells are placed again.
* the trunk nets get a rule of double spacing. A rule of double width was
  written back to the least width by the router on every layer, because the
  cuts below would have had to be as wide, so only the spacing is kept.

The builder's leaves are LVT buffers (BUFx4 to BUFx16f, BUFx24 at the
roots), and its skew is bounded at 50 ps. ``scripts/clock_report.tcl``
(``make clock-report``) extracts the routed wires and times every sink from
its root, one corner at a time. For run 7:

=============  ======  ======  ==============  ==============  =========
Clock          Corner  Sinks   Insertion (ps)  East/west end   Skew (ps)
=============  ======  ======  ==============  ==============  =========
core_clk_occ   SS      4,793   176.7 to 238.3  238.3 / 209.0   61.6
core_clk_occ   FF      4,793   113.8 to 155.8  155.8 / 130.6   42.1
mem_clk_occ    SS      911     200.9 to 212.0  --              11.1
mem_clk_occ    FF      911     111.0 to 122.4  --              11.4
hclk_hmux      SS      158     271.8 to 277.3  --              5.5
hclk_hmux      FF      158     151.4 to 156.4  --              5.0
=============  ======  ======  ==============  ==============  =========

The latest core sink is the ROB handle file at the east end, within the
350 ps limit, and every skew is within 80 ps. In run 6 the memory and hclk
trees took 95 to 106 ps and 117 to 123 ps at SS. The report was seen to fail
on a skew limit of 1 ps (``make clock-report-bad``)::

      core_clk_occ: skew 61.6 ps over 1 ps
      mem_clk_occ: skew 11.1 ps over 1 ps
      hclk_hmux: skew 5.5 ps over 1 ps
    Clock report failed at slow: 3 misses

Routed layout
-------------

==========================================  ===========  ===========  ===========
Figure                                      Run 5        Run 6        Run 7
==========================================  ===========  ===========  ===========
stage                                       placement    GDS          GDS
WNS setup at SS, core_clk_occ (ps)          +36.2        +67.6        +64.8
WNS setup at SS, mem_clk_occ (ps)           +142.4       +131.9       +42.6
WNS setup at FF (ps)                        --           +284.4       +253.8
TNS setup at SS and FF (ps)                 0            0            0
worst hold at SS / FF (ps)                  --           +37.9/+12.2  +41.0/+11.9
global route overflow (tracks)              6            4            3
router violations                           --           0            0
cells and macros (um2)                      18,168       18,369       18,369
utilization                                 50.2%        50.7%        50.7%
SLVT share of instances                     0%           0%           0%
==========================================  ===========  ===========  ===========

Timing is functional mode from wires extracted out of the routed layout, with
one corner loaded at a time. The overflowed tracks of the global route all
lie on gcell edges with free tracks. Run 7 holds 30,617 instances besides
taps and fillers: 186 clock buffers, 1,453 hold buffers, 90 port buffers and
2,417 repair buffers. 28,620 of them are RVT and 1,985 LVT, and no SLVT
library is loaded. Detailed routing laid 348,851 um of wire and 335,248 vias
on M2 to M7 and converged in six rounds (2,609, 439, 109, 25, 17, 0
violations). M8 and M9 carry only the grid. The kit has no antenna rules and
no fill rules, so the layout holds filler and decap cells but no metal fill.
The sign-off reads ``build/flow/adj_resolver.def`` and
``build/flow/adj_resolver.gds``, which ``make final`` copies from the flow's
results with the netlist ``build/flow/adj_resolver.v``.

Sign-off of run 6
-----------------

``make signoff`` ran the whole sign-off on run 6 in 36 minutes. Lock, size,
design, structure, placement, grid, macros, LVS, gate simulation,
parasitics, corners, routing, power, DRC, clocks, sdc, constrained,
exceptions and goals pass. The others:

=============  =======  ====================================================
Check          Verdict  Finding
=============  =======  ====================================================
equiv, rtl     pass     functional mode only (scan_en and test_mode at 0)
electrical     pass     after the port buffers; without them 45 scan and
                        test ports met logic directly
mutants        open     24 of 30 caught (85% needed), on the pending list
coverage       error    the bench does not compile in the simulator
                        (``__Vfork_3__sync`` not declared)
bench          fail     ``clock/scan_clk``: the bench applies 10 ns, and
                        no period is set for scan_clk
crossings      fail     three pending rows no longer match a failure
slack          fail     shift and capture modes only, below
ir             fail     8.73% on VDD and 9.76% on VSS against 3%
record         error    ``runs/signoff.csv`` has no row for the design
=============  =======  ====================================================

The routing check found no marker and no open or short, and DRC passed the
80 windows that the deck drew. The functional mode meets setup and hold at
SS, TT and FF. Shift and capture fail in three ways::

    fail output_setup/shift/SS: -3.5534 ns (at least 0), core_rst_n to fib_ready;
         4 of 280 endpoints miss
    fail hold/shift/SS: -0.099559 ns (at least 0), u_regs.inval_req_q/QN to
         u_seq.u_sync_inval_req.stage1_q/D; 169 of 13089 endpoints miss
    fail setup/shift/SS: -0.01844 ns (at least 0), hrst_n to
         u_regs.snapshot_high_q[52]/D; 19 of 13097 endpoints miss

The first is the constraints' own. In shift the reset ports reach the ready
and valid outputs through the bypassed synchronizers, and the 889 ps bound
on the resets meets a 4,000 ps output delay, which no layout can meet. The
hold misses were paths between trees that only shift times. The memory and
hclk trees reached their registers about 100 ps before the core tree, so
the fill FIFO words into the PMT's fill buffer (128 of them), the invalidate
index into the sequencer, the FIFO pointers into their synchronizers and
the first flop of each chain after scan_in missed hold at the core side.
The setup misses (also in capture at SS) run from hrst_n through the
bypassed reset synchronizer into the register file's snapshot registers,
0.88 ns through a chain of repair buffers against the 889 ps bound, a path
that functional mode cuts by case analysis. The flow repairs timing in
functional mode alone, so it sees none of these.

The IR drop peaks over the ROB handle file at the east edge, about 30 um
east of the last M9 straps (x = 395.9 and 399.1 um), where each register
file is counted at 3 mW and joins the grid only through its M4 stripes and
the M5 straps.

Slack of run 7
--------------

Balancing the trees and delaying the scan inputs took the shift hold misses
from 169 to 202 endpoints down to 10, all at the first stage of a
synchronizer::

    fail hold/shift/FF: -0.010637 ns (at least 0), u_fill_fifo.wr_gray_q[1]/QN to
         u_fill_fifo.u_sync_wr_ptr.stage1_q[1]/D; 10 of 13089 endpoints miss
    fail hold/shift/TT: -0.0009 ns (at least 0), 1 of 13089 endpoints miss

=============================  ==============  ==============
Shift hold (sign-off)          Run 6           Run 7
=============================  ==============  ==============
worst at SS (ps)               -99.6           met
worst at FF (ps)               -68.3           -10.6
endpoints missing at FF        202             10
scan_out hold at FF (ps)       -3.8            met
=============================  ==============  ==============

The trees are balanced at SS, and the core tree's long wires scale less
than the delay buffers between corners, so a few pointer paths from the
memory side are still short at FF. The electrical check passes, and the
reset paths above still fail. A trial that timed shift and capture beside
the functional mode in the repair (named modes with a scene for each
corner) found 2,207 hold misses where the sign-off finds about 190, and left
66 ps of hold after adding 2,500 to 3,400 buffers in each of two stages, so
it was not kept.

Not checked
-----------

Run 7 had only the slack and electrical checks, so its IR drop, DRC and
routing verdicts are those of run 6. The stitched chains were not simulated
on the routed netlist, and the sign-off proved the routed netlist equal in
functional mode only. No metal fill was added, since the kit has no density
rules.
