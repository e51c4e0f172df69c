Timing in every mode
====================

Run 7 met functional timing but left two misses in the test modes, which the
flow's repair never saw, since it timed functional mode alone:

=======  ======  =========  =========================================================
Mode     Corner  Slack      Paths
=======  ======  =========  =========================================================
capture  SS      -25.0 ps   19 paths from hrst_n into the register file's snapshot
                            registers, bounded by the core period
shift    FF      -10.6 ps   10 FIFO Gray pointers and hclk requests into the first
                            stage of their synchronizers
=======  ======  =========  =========================================================

Capture
-------

The capture constraints bounded the raw resets by 889 ps, while the test
protocol of the specification holds them high in shift and capture. In test
mode the reset synchronizers are bypassed, so hrst_n reaches every register
of the hclk domain, which runs on scan_clk in capture. The 0.88 ns on the
failing path were mostly the flow's fanout repair. Synthesis merged the
synchronized hclk reset into the snapshot registers' load enable, and repair
drove its 60 loads through three BUFx3 in series, each feeding about 20 of
them. In func the net starts at the synchronizer's second flop and has the
4 ns of hclk, so nothing there asks for a faster tree. Run 9 (SS, extracted)::

    hrst_n (in)                        2.7
    input296/Y (BUFx2)                38.5
    u_rsync_h.u_bypass/Y (AO22x1)    117.0
    rebuffer4157/Y (BUFx4)           207.1
    _34394_/Y (OR2x4)                392.2
    rebuffer2059/Y (BUFx3)           491.0
    rebuffer2060/Y (BUFx3)           590.3
    rebuffer2061/Y (BUFx3)           697.8
    u_regs.snapshot_high_q[52]/D     740.4

The capture constraints now hold the resets high by case analysis, as the
shift constraints do, with that reason, and the 889 ps bound is gone. A
capture never moves a reset, so no path from a reset port is timed in a
test mode.

Shift
-----

The shift misses were the trees, not the paths. In shift all three trees run
on scan_clk, so the paths between domains have a hold check. The tree stage
delayed the memory and hclk roots with RVT BUFx2 until each tree reached its
registers within about a buffer of the core tree at SS. The trees themselves
are LVT, and RVT slows more from FF to SS, so at FF the memory and hclk trees
reached their registers about 40 ps before the core tree. From the first
trial of the mode stage on run 8, at FF after the tree::

    u_fill_fifo.storage[1][11]/CLK    162.1  (memory tree)
    u_pmt.fill_buffer[11]/CLK         219.9  (core tree)
    slack                              -5.9

A first trial repaired hold in shift at FF alone. It inserted 179 hold
buffers, and the mode stage stopped, because functional setup at SS fell from
+22.0 to -42.5 ps on 41 endpoints: the same fill FIFO words have 889 ps in
func, and a buffer that adds 18 ps at FF adds about 30 at SS. So the roots are
now balanced at FF, where hold binds, with LVT delay buffers that scale with
the trees:

========  =====================  ======================  =================
Tree      Delay buffers          Short of core at FF     Short at SS
========  =====================  ======================  =================
mem       6 (was 4, RVT)         4.2 ps                  -3.2 ps
hclk      7 (was 5, RVT)         3.1 ps                  10.6 ps
========  =====================  ======================  =================

Mode stage
----------

A stage after the tree (``scripts/timing_modes.py`` with ``flow/modes.tcl``)
times func, shift and capture at SS, TT and FF, one corner a session, because
with several corners loaded the controllers' generated clocks take the slow
corner's latency. It repairs hold in shift and capture and setup in capture
where they miss, times every mode again after each repair, and stops if any
mode got worse. The routed layout goes through the same stage as an ECO that
also repairs func, on extracted wires, and routes the signal nets again
after a repair. On run 9 the stage after the tree made three repairs (89,
4 and 5 hold buffers) and the routed stage none.

Results
-------

Sign-off slack of run 8 (the new ROB and the capture constraints, trees as
before) and run 9 (trees balanced at FF and the mode stage); worst slack over
every endpoint of the mode:

=======  ======  ===================  ===================
Mode     Corner  Run 8                Run 9
=======  ======  ===================  ===================
func     SS      setup +89.4 ps       setup +79.9 ps
func     FF      hold pass            hold +14.5 ps
capture  SS      setup pass           setup +79.9 ps
capture  FF      hold pass            hold +14.5 ps
shift    TT      hold -2.1 ps (2)     hold +13.6 ps
shift    FF      hold -11.0 ps (11)   hold +4.9 ps
=======  ======  ===================  ===================

The worst shift hold of run 9 is at a scan input (scan_in[7] into its first
flop), which has three port buffers. The mode stage's own extraction read
that endpoint at +9.9 ps, 5 ps better than sign-off, and functional setup at
+55.8 ps, 24 ps worse. The insertion and skew of every tree, in each mode at
SS and FF, stay within 350 and 80 ps (``make clock-report``: core 231.8 ps
and 43.2 ps at SS).

The ECO branch was tried once on run 9 with a forced hold margin of 25 ps in
shift at FF: 3,645 hold buffers, 28,171 nets routed again, no router
violation after the last pass. That layout was not kept.
