Release 1.4
===========

Release 1.4 takes every reset of the block at a local edge, in both grades.
In releases 1.0 to 1.3 each domain's logic took its synchronous reset
straight from the asynchronously cleared second flop of its reset
synchronizer, so a reset port that fell within the setup window of an edge
reached the data and enable inputs of about 3,000 flops that it does not
clear, and each of their bits could take its old or its new value there. At
a push edge of the fill FIFO that splits the word while its Gray pointer
publishes it (design review RC-1, RW-1). Each reset synchronizer now feeds
its domain's logic through a two-flop assertion stage of its own output
(``eco/reset_domains.patch``), and the asynchronous form gates only the
ports (*Adjacency resolver specification*, "Release 1.4: resets at local
edges"; *Adjacency resolver interface*, "Reset edges from release 1.4").

The base grade takes the fix, the 1.25 GHz grade's FIFO reset and its AXI
capture as a second functional ECO on release 1.1's routed layout, level
``adj_resolver_eco2``; the 1.25 GHz grade takes the same patches and is laid
out again. Both grades now build from one patch list and hold the same RTL.

The release checkout
--------------------

Release 1.4 is the one commit 961fa73. A clean clone of it, with an empty
build folder, built the four layouts side by side (``make eco2`` and ``make
grade``, 1,123 s). Each DEF came out byte for byte as the development run's:

====================  ================================================================
Layout                DEF sha256
====================  ================================================================
release 1.0           251a1efe1a287d9599a06e27e47d6c14475f67bc9b35f8f31751df8b42ec94c4
release 1.1           af8a07c12fcebafd0b206cc82fb0970fc34a885690d726a010682c7174eb8ce1
adj_resolver_eco2     457d0087d72f36475880ce9e7359589bcd0e7c86f3faae11c457d815dd4f1407
1.25 GHz grade        416147c0505007fd5761fa6a21781efdbe2678112fb8e353bd2ef59b494029c4
====================  ================================================================

``make signoff`` then ran, one sign-off at a time. ``make eco2-signoff
ECO2_SIGNOFF_FLAGS=--record`` wrote the second ECO's figures into
``runs/signoff.csv`` and ended ``SIGNOFF PASS adj_resolver_eco2: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record``, with its own
checks printing::

    Clock report passed at slow: insertion at most 350 ps, skew at most 80 ps   (each mode)
    Clock report passed at fast: insertion at most 350 ps, skew at most 80 ps   (each mode)
    check_scan: PASS, 5861 flops in 24 chains
    Floorplan check passed, with 1 listed misses
    scan_sim: PASS, 24 chains, 5861 flops (89 s)
    xprop: PASS (1 s)
    occ_netlist: PASS                                  (PLL at 889 ps)
    check_targets: ok   SLVT 0 of 31685 instances other than fill, decap and tap, 0.0% (at most 25.0%)
    check_targets: ok   distinct-miss rate 114 M/s at a 400 ns round trip (at least 80)
    check_targets: PASS
    xprop: PASS (2 s)                                  (make xprop-minimum)
    check_rdc: PASS (eco2)                             (synthesized netlist)
    check_rdc: PASS (eco2)                             (routed netlist)

``signoff run signoff/adj_resolver_eco2.toml --release`` then ended::

    PASS  lock         1 of 1 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        60 of 60 items passed
    PASS  crossings    14 of 14 items passed
    PASS  corners      14 of 14 items passed
    PASS  macros       15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          35 of 35 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS adj_resolver_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's record run (``make grade-signoff GRADE_SIGNOFF_FLAGS=--record``)
ended ``SIGNOFF PASS adj_resolver_1g25: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record``, with the same own checks passing
(``scan_sim: PASS, 24 chains, 5861 flops``, ``occ_netlist: PASS`` at 800 ps,
``check_rdc: PASS (grade)`` on both netlists). Its own record rows replaced those of release
1.3 in ``runs/signoff.csv``. ``signoff run signoff/adj_resolver_1g25.toml
--release`` then passed every check that the second ECO's release run lists,
with goals at 4 of 4 (the grade has no ECO goals), and ended::

    SIGNOFF PASS adj_resolver_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two record runs changed ``runs/signoff.csv`` (18 rows of the second ECO
added, 8 rows of the grade renewed), the one file that changed in the
checkout; the rows are committed after the release.

The checkout then signed releases 1.0 and 1.1 with the same bench::

    SIGNOFF OPEN adj_resolver (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS adj_resolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.0 is open only on its two listed runs, as before, and every own
check of both passed (release 1.0: ``check_scan: PASS, 5776 flops in 24
chains``, ``scan_sim: PASS``, ``xprop: PASS``, ``occ_netlist: PASS``,
``check_targets: PASS``). ``make signoff`` ended with exit 0 after
10,858 s, 3 hours after the clone, with the layouts built in the first
19 minutes.


The reset-crossing check
------------------------

``scripts/check_rdc.py`` reads a synthesized or routed netlist in functional
mode (test_mode and scan_en held at 0 through the cells' Liberty
functions). Its sources are each reset port and every flop whose
asynchronous set or clear the port reaches; it lists every flop, macro input
and clock-gate enable whose data cone holds a source of a reset that does not
clear it asynchronously, and accepts only the first flop of a synchronizer
wrapper found by wrapper and width (*Reset crossing check*).

====================================  ==========  ==========  ==========  =================================
Level                                 core_rst_n  mem_rst_n   hrst_n      Verdict
====================================  ==========  ==========  ==========  =================================
release 1.1                           2,120       755         150         fails, as it must; the fill FIFO's
(``rdc-check-release-1-1``)                                               storage (544 bits), ``wr_bin_q``
                                                                          and ``wr_gray_q`` among the flops
release 1.3 grade                     2,129       620         150         fails, as it must, on the same
(``rdc-check-grade-1-3``)                                                 flops
``adj_resolver_eco2``                 2           1           1           pass: the four ``u_assert`` first
                                                                          stages, each an accepted end, on
                                                                          the synthesized and the routed
                                                                          netlist
1.25 GHz grade                        2           1           1           pass, the same four
====================================  ==========  ==========  ==========  =================================

The counts are the listed flops (accepted ends included). Its bad cases
(``make rdc-check-bad``) are a flop cleared synchronously from a reset
synchronizer's flop, a synchronizer without its second stage, flops named
like a stage outside any wrapper, a stale written reason and an unknown
cell; each is rejected. No flop of either release 1.4 level needs a written
reason.

The ECO of the base grade
-------------------------

The second ECO's stage is the one of release 1.1 with three additions:
removed registers (the 48 flush flags and synchronizers of release 1.1) are
taken out of their chains and their cones swept, the reset bypass takes its
new input in place, and the four gated ports take their new cones behind
their port buffers. The cone comparison found 26 registers added, 48
removed, 1,207 registers and the four bypasses with a new fan-in and four
ports changed, for 5,496 copied gates. The routed repair held every released
cell in place.

=====================  ======  ==========  ================================================
Figure                 Goal    Run 16      Note
=====================  ======  ==========  ================================================
cells added            6,000   5,755       5,522 in the ECO stage, the rest repair buffers
cells removed          5,000   4,854       48 flops and the old cones
cells resized          300     0           no released cell changed size
cells moved            0       0
nets rerouted          16,000  15,279
=====================  ======  ==========  ================================================

Three trials came before it (``runs.rst``). Run 14, without the AXI capture
patch, let the routed repair shift five released cells by one site, which
the frozen table refused; holding every cell through the repair then left
the ECO 124 ps short, so run 15 held only the released cells. Run 16 added
the AXI capture patch after the fix's review (row RR-1), so that a hub that
drops RVALID with mem_rst_n inside a setup window can no longer split a
beat. Release 1.1's own ECO, rebuilt with the extended stage, gives its
committed frozen table.

The equivalence checker proves the second ECO's synthesized netlist equal
to its RTL (``make eco2-eq-synth``). On the routed netlist it ended
INCONCLUSIVE: the registers that the ECO kept carry the names that synthesis
gave them in releases 1.0 and 1.1, so it paired none of them. The sign-off's
equivalence check proves the routed netlist equal to the synthesized one,
which closes the chain.

The grade
---------

G11 stopped at the tree stage: the router's setup repair sized every cell
for a 5 ps miss at one FIB port flop and lost up to 27 ps of hold in every
mode, which the mode stage refuses. G12 holds that repair to the cells of
the failing paths (``TREE_SETUP_FEW_CELLS``) and met every mode at the tree
stage with 0 misses left.

Both levels against release 1.1
-------------------------------

Release 1.1's column is that of release 1.3's record; the others come from
the development sign-offs of run 16 and G12, which the release checkout
rebuilt (*The release checkout* gives its figures where they differ). Power
is that of the bench's workload at each grade's period, and every figure
that rests on the macros' timing or power is an estimate.

=======================================  ===================  ===================  ===================
Figure                                   Release 1.1          Release 1.4, base    1.25 GHz grade
=======================================  ===================  ===================  ===================
core_clk period                          889 ps               889 ps               800 ps
setup slack at SS, func / capture        +62.5 / +62.5 ps     +11.0 / +11.0 ps     +48.5 / +48.5 ps
setup slack at SS, shift                 +236.5 ps            +236.5 ps            +191.3 ps
setup slack at TT / FF, func             +202.3 / +267.0 ps   +188.3 / +268.2 ps   +195.8 / +254.0 ps
hold slack at SS / TT / FF, func         +40.3 / +24.5 /      +27.8 / +18.0 /      +37.3 / +23.1 /
                                         +11.3 ps             +10.1 ps             +12.7 ps
hold slack at SS / TT / FF, shift        +34.3 / +18.3 /      +27.8 / +18.0 /      +25.2 / +12.7 /
                                         +9.0 ps              +10.1 ps             +6.5 ps
synthesized cells (sign-off count)       24,815               25,925               25,230
placed cells (sign-off count)            30,772               31,673               31,235
cell area                                4,612.6 um2          4,645.1 um2          4,619.6 um2
RVT / LVT / SLVT share of the logic      94.8 / 5.2 / 0%      92.3 / 7.6 / 0%      85.4 / 14.6 / 0%
leakage                                  1.553 mW             1.553 mW             1.555 mW
total power of the workload              107.5 mW             107.4 mW             114.1 mW
of which macros                          94.1 mW              94.1 mW              99.5 mW
wire length                              392,607 um           426,119 um           376,099 um
static IR drop, worse rail               1.44%                1.43%                1.38%
core_clk insertion at SS / FF            187.5 to 231.3 /     188.5 to 232.1 /     190.7 to 239.5 /
                                         113.7 to 151.1 ps    114.3 to 151.5 ps    114.8 to 145.7 ps
core_clk skew at SS / FF                 43.8 / 37.4 ps       43.6 / 37.2 ps       48.8 / 31.0 ps
mem_clk insertion and skew at SS         217.4 to 224.0,      215.1 to 224.8,      225.3 to 246.9,
                                         6.6 ps               9.8 ps               21.6 ps
hclk insertion and skew at SS            265.3 to 274.4,      266.2 to 275.2,      293.6 to 298.9,
                                         9.1 ps               8.9 ps               5.3 ps
scan flops, chains                       5,865, 24            5,861, 24            5,861, 24
hit latency, distinct-miss rate          8 cycles, 114 M/s    8 cycles, 114 M/s    8 cycles, 114 M/s
=======================================  ===================  ===================  ===================

Worst paths
-----------

===================  ========================================================  ========================================================
Check                Release 1.4, base                                         1.25 GHz grade
===================  ========================================================  ========================================================
setup, func, SS      ``u_pmt.engine_entry_q[39]`` to ``u_pmt.free_count[6]``,  ``u_pmt.engine_entry_q[36]`` to ``u_pmt.free_count[5]``,
                     +11.0 ps                                                  +48.5 ps
hold, func, FF       ``u_rsync_mem.stage2_q`` to the new assertion stage's     ``u_axi.check_data_q[51]`` to the scan input of
                     first flop, +10.1 ps                                      ``[102]``, +12.7 ps
hold, shift, FF      the same, +10.1 ps                                        ``u_stats.snap_data[43]`` to
                                                                               ``u_regs.snapshot_high_q[11]``, +6.5 ps
===================  ========================================================  ========================================================

The base grade's next setup paths run from the fill FIFO's read pointer
into the pending-miss table's walk state and fill buffer (+12.8 and
+17.2 ps). The base grade's wire length grew by 33,512 um, since the ECO's 5,755 cells
sit in the free rows beside the FIFOs and the pending-miss table rather than
where a placer would put them (``doc/images/layout_eco2.png``, drawn by
``make eco2-picture``). Its setup slack fell from +62.5 to +11.0 ps for the
same reason: the worst paths run through copied cones of the pending-miss
table. The clock figures come from the own clock report in func mode; every
tree stays under 350 ps of insertion and 80 ps of skew in every mode at both
corners.

Bench, models and review
------------------------

The bench of release 1.4 (*Benches for reset-domain crossings*) drops every
reset of its reset runs 5 to 30 ps before an edge, and its agents drop a
handshake at an edge at which the reset port is already low. Release 1.4
levels carry the bench define ``RESET_EDGES_1_4`` (from
``reset_domains.patch``), under which the test-mode sweep, the fill rule
after a memory reset and the register file's release hold the new edges
exactly. With ``signoff run CONFIG --only lock,design,bench -j 4``: release
1.0 open on exactly ``hclk_inval`` and ``mem_reset_pairs``, release 1.1 and
both release 1.4 levels passing all 18 items.

The FIFO unit bench (``UNIT_SELECT=fifo bash tests/units/run.sh``) ran 229
runs, 11 of them failing, each a listed miss of release 1.1 or of the
release 1.3 grade; all 120 runs of the two release 1.4 levels pass, the
setup-window cases at push, pop and clear edges and RC-1 among them.

The protocol models (``make model``, 2,242 s on a loaded machine): 29
passed, 10 failed, each failure a listed miss. The fix passes the flush
model on both FIFOs (``fifo_fix_request_any_resets``,
``fifo_fix_fill_any_resets``, 500,142 and 523,584 states) and the message
model's three cases, with resets in any state, late crossings and the
setup-window rule; the window cases fail on the release 1.3 grade and on
release 1.1, where the core reads a mixed fill word at its third edge.

A reviewer with no part in the fix read it and ran its own cases (*Design
review*, "Review of the release 1.4 fix", rows RR-1 to RR-10). Row RR-1, a
beat split by RVALID falling inside a capture edge's setup window in the
base grade, led to run 16.

What was not run
----------------

* The settled-count mutants of the reset views are not caught by the whole
  bench: the sign-off's mutant runs simulate a flat netlist to which no
  synchronizer model can attach, and the sign-off refuses a bench that
  binds into the design. The late-synchronizer and FIFO-split models run
  only outside the sign-off (``tests/bench/bad_inputs.sh`` and by hand).
* No pattern generator or capture simulation was run on either layout
  (row RR-8), and the reset view's set arc is not timed by the sign-off
  (row RR-7).
* The equivalence checker's run on the second ECO's routed netlist ended
  INCONCLUSIVE (above); the sign-off's proof stands in.
* The sign-off's DRC ran the deck on 80 of the die's 396 windows, its LVS
  traced metal and vias to the cells' pins without device extraction, and
  about 130 RTL compare points rest on 20,000 random cycles.
* Two of the bench's checks keep the release 1.1 bound on release 1.4,
  which is looser than the new edge: the ports must be closed for fewer
  than two edges after a release (four would be exact), and the LAST_ERR
  probe after a core reset waits two core edges, not four. No test reads a
  register at E1 or E2 of a long hrst_n reset.
  After the release, the bench holds the release 1.4 edges in both checks
  and reads CTRL at E1 and E2 of a long hrst_n reset
  (``after_release_1_4.rst``).
* The mutant draws of release 1.4 ran on the bench before its last edit,
  which changes only where the fill check reads the late-resolution flags
  of the reset-window models; without the models the sign-off's runs behave
  the same.
* The hand-off views were written from the development layouts, whose DEFs
  are byte for byte those of the checkout, not in the checkout itself. Their
  check passed on both levels: the models match the flat block within
  3.97 ps at the FIB and rewrite ports in every mode and corner.
