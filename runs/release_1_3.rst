Release 1.3
===========

Release 1.3 is the one commit ca18531. It holds release 1.1 with the bench of
this release, and the 1.25 GHz grade, ``adj_resolver_1g25``, with a FIFO
reset that holds through any sequence of resets (*Adjacency resolver
specification*, section "1.25 GHz grade"). Release 1.2 left the grade SIGNOFF
OPEN on a bench window timed in nanoseconds (design review GR-5) and on a FIFO
flush that three resets in a row broke (RVF-1, RVF-3). The bench now times
every test-mode window in PLL cycles (RS-1), and the grade takes counted reset
views in place of the flush handshake (RS-2), which the flush and message
models decide with resets of either domain in any state.

The release checkout
--------------------

A clean checkout of ca18531, with an empty build folder, ran ``make final``,
``make eco`` and ``make grade``. Release 1.0's DEF was byte for byte the
released one, release 1.1's the one of its release, and the grade's the one
of development run G10; the pin table of release 1.1 matched the committed
one (``make grade-pin-table``). ``make signoff GRADE_SIGNOFF_FLAGS="--release
--record"`` then ended::

    SIGNOFF OPEN adj_resolver (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS adj_resolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

with the own checks of releases 1.0 and 1.1 passing. Release 1.0 is open on
the two runs that its RTL fails, as before, and release 1.1 passed every
check of the new bench, ``reset_triples`` among them. The sign-off refused
the grade's ``--release`` and ``--record`` together, so the same checkout
ran them one after the other. ``make grade-signoff
GRADE_SIGNOFF_FLAGS=--record`` wrote the grade's 18 figures into
``runs/signoff.csv``, the one file that changed in the checkout::

    SIGNOFF PASS adj_resolver_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and its own checks printed::

    Clock report passed at slow: insertion at most 350 ps, skew at most 80 ps   (each mode)
    Clock report passed at fast: insertion at most 350 ps, skew at most 80 ps   (each mode)
    check_scan: PASS, 5849 flops in 24 chains
    Floorplan check passed, with 1 listed misses
    scan_sim: PASS, 24 chains, 5849 flops (60 s)
    xprop: PASS (2 s)                                  (resets held 20 hclk cycles)
    occ_netlist: PASS                                  (PLL at 800 ps)
    check_targets: ok   SLVT 0 of 30897 instances other than fill, decap and tap, 0.0% (at most 25.0%)
    check_targets: ok   distinct-miss rate 114 M/s at a 400 ns round trip (at least 80)
    check_targets: PASS
    xprop_tb: each reset asserted for two cycles of its own clock
    xprop: PASS (1 s)                                  (make xprop-minimum)

``signoff run signoff/adj_resolver_1g25.toml --release`` then ended::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        60 of 60 items passed
    PASS  crossings    14 of 14 items passed
    PASS  corners      14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       33 of 33 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          35 of 35 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS adj_resolver_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

The hand-off views (``make grade-handoff``) passed their check, the models
within 3.97 ps of the flat block at the FIB and rewrite ports in every mode
and corner.

The same checkout ran ``make model`` (4 threads, outside CI): 24 passed, 4
failed, each failure a listed counterexample of release 1.1 or of an earlier
grade patch. The runs of the grade's reset views:

=================================  ===========  ========  ======
Run                                States       Seconds   Result
=================================  ===========  ========  ======
fifo_views_request_any_resets      1,357,848    70        pass
fifo_views_fill_any_resets         1,413,376    84        pass
messages_core                      110,114      1         pass
messages_mem                       192,487      2         pass
messages_inval                     1,967,046    15        pass
fifo_views_far_set_request         (fails)      0         the first views patch, listed
fifo_request_core_mem_core         (fails)      98        the first grade patch, listed
=================================  ===========  ========  ======

CI (``.ci/run`` on a clean clone of ca18531 with an empty HOME, while the
release run shared the machine) ended 32 passed, 0 failed in 1,413 s. It
leaves out routing, the whole sign-off, the grade's coverage and mutants, the
SEC-DED unit bench, the protocol models and the bench's bad inputs.

Grade against release 1.1
-------------------------

Release 1.1's column is that of release 1.2's record, whose layout this
release rebuilt byte for byte; the grade's comes from the release checkout's
run on G10. Power is that of the bench's workload run at each grade's own
core period, and every figure that rests on the macros' timing or power is an
estimate, since the macros have only a typical view.

=======================================  ===================  ===================
Figure                                   Release 1.1          1.25 GHz grade
=======================================  ===================  ===================
core_clk period                          889 ps               800 ps
setup slack at SS, func / capture        +62.5 / +62.5 ps     +40.5 / +40.5 ps
setup slack at SS, shift                 +236.5 ps            +192.3 ps
setup slack at TT / FF, func             +202.3 / +267.0 ps   +186.6 / +248.2 ps
hold slack at SS / TT / FF, func         +40.3 / +24.5 /      +41.9 / +25.1 /
                                         +11.3 ps             +10.5 ps
hold slack at SS / TT / FF, shift        +34.3 / +18.3 /      +30.5 / +17.8 /
                                         +9.0 ps              +10.4 ps
hold slack at FF, capture                +11.3 ps             +10.5 ps
recovery / removal of the reset views    (none)               +402.9 / +141.4 ps
at SS
synthesized cells (sign-off count)       24,815               25,450
placed cells (sign-off count)            30,772               30,885
cell area                                4,612.6 um2          4,607.3 um2
RVT / LVT / SLVT share of the logic      94.8 / 5.2 / 0%      87.5 / 12.4 / 0%
leakage                                  1.553 mW             1.555 mW
total power of the workload              107.5 mW             114.1 mW
of which macros                          94.1 mW              99.5 mW
wire length                              392,607 um           372,454 um
static IR drop, worse rail               1.44%                1.37%
core_clk insertion at SS / FF            187.5 to 231.3 /     209.4 to 244.6 /
                                         113.7 to 151.1 ps    127.7 to 155.2 ps
core_clk skew at SS / FF                 43.8 / 37.4 ps       35.2 / 27.5 ps
mem_clk insertion and skew at SS         217.4 to 224.0,      244.4 to 259.2,
                                         6.6 ps               14.7 ps
hclk insertion and skew at SS            265.3 to 274.4,      273.0 to 278.2,
                                         9.1 ps               5.2 ps
coverage, lines / branches               99.7 / 99.7%         99.7 / 99.7%
mutants, default draw                    28 of 30, 18 of 20   27 of 30, 17 of 20
hit latency, distinct-miss rate          8 cycles, 114 M/s    8 cycles, 114 M/s
=======================================  ===================  ===================

The shares are those of ``scripts/check_targets.py``, over the cells other
than fill, decap and tap. The clock figures come from the own clock report
in func mode (the other modes agree within 0.2 ps); every tree's insertion
stays under 350 ps and its skew under 80 ps in every mode at both corners.

Worst paths
-----------

===================  ========================================================  ========================================================
Check                Release 1.1                                               1.25 GHz grade
===================  ========================================================  ========================================================
setup, func, SS      ``u_stats.carry_q[4]`` to ``u_stats.high_q[4][23]``,      ``u_pmt.issued_q[18]`` to ``u_pmt.req_index_q[1]``, the
                     +62.5 ps                                                  issue arbiter, +40.5 ps
hold, shift, FF      ``u_fill_fifo.wr_armed_q`` to its synchronizer,           ``u_req_fifo.wr_gray_q[2]`` to its synchronizer,
                     +9.0 ps                                                   +10.4 ps
hold, func, FF       ``u_pmt.head_q[32][6]`` to ``u_stats.last_err_q[6]``,     ``u_fill_fifo.storage[2][85]`` to the scan input of
                     +11.3 ps                                                  ``[2][86]``, +10.5 ps
recovery, func, SS   (none)                                                    ``u_rsync_core.stage2_q`` to ``u_rsync_core_view.view_q``
                                                                               (set), +402.9 ps
===================  ========================================================  ========================================================

The path classes of the grade plan's review on the routed layout, at SS on
the sign-off's extracted wires (``make grade-path-classes`` in the release
checkout), all meet without an RTL change of their own:

=====================================  ==========  ====================================
Path class                             Slack (ps)  Worst endpoint
=====================================  ==========  ====================================
rw_ready into the output buffer        +40.2       ``u_rob.out0_q[129]``
fib_valid into the skid buffer         +47.6       ``u_seq.skid0_index_q[1]``
FIB handshake register into the skid   +252.0      ``u_seq.skid0_index_q[1]``
fib_ready output                       +117.7      ``fib_ready``
rw_valid and rewrite data outputs      +128.8      ``rw_valid``
counter carries                        +57.8       ``u_stats.low_q[3][23]``
PMT issue arbiter into the request     +40.2       ``u_pmt.req_index_q[1]``
ROB head loop                          +107.0      ``u_rob.head_q[6]``
fill word across the crossing          +93.1       ``u_pmt.fill_buffer[2]``
PMT match to allocate                  +77.6       ``u_pmt.match_q[35]``
way mux into the resolve register      +114.4      ``u_rob.resolve_data_q[91]``
=====================================  ==========  ====================================

Bench
-----

The bench of this release is recorded in *Bench for release 1.3*: every
test-mode window in PLL cycles of the controller under test, checked against
the reference model, with a case on each side; the tests that waited for the
bench lock; the run ``reset_triples``; and the bad inputs of
``tests/bench/bad_inputs.sh``. Every hunk since release 1.2 is listed there
with its reason.

Mutants
-------

========================  ==================  ===============  =====================================
Draw                      All modules         Control logic    Survivors
========================  ==================  ===============  =====================================
release 1.1, default      28 of 30            18 of 20         8, 12; control 93, 106
release 1.1, seed 13      28 of 30            20 of 20         13, 31
grade, default            27 of 30            17 of 20         7, 10, 13; control 103, 105, 109
grade, seed 13            28 of 30            20 of 20         14, 31
========================  ==================  ===============  =====================================

The release 1.1 draws are in *Bench for release 1.3*. The grade's default
draw is that of the release run above; its seed 13 draw is ``signoff run
signoff/adj_resolver_1g25.toml --only mutants --seed 13 -j 4`` on the same
sources. The grade's survivors, with the behaviour that a test needs:

==========================================  ============================================================
Survivor                                    Behaviour that a test needs
==========================================  ============================================================
default 7, ``ahb_regs.v:290``, CORR_HI      A count past 2^32, so that the two high words differ; out
reading UNCORR_HI                           of reach of any run, as in release 1.1
default 13, ``sram_2p.v:17``, the context   A walk that reads the row an append writes at the same
memory written half a cycle early           edge, which the PMT never makes, as in release 1.1
default 10 and control 105,                 A side that clears its pointer at its release while the
``reset_view.v:46``, the settled count      far side still samples it, which needs a synchronizer that
stuck at 1 (core) or inverted (mem)         resolves late. The whole bench runs plain synchronizers;
                                            the FIFO unit bench's late runs fail with a settled count
                                            of 0
control 103, ``cache_bank.v:117``, the      CACHE_EN falling between the take of a fill and its row
bank's CACHE_EN gate                        write, where the interface allows either outcome
control 109, ``axi_rd_master.v:70``, the    None at the ports: the drain starts one edge later, and a
drain start one edge late                   request taken in that edge is counted and dropped with the
                                            others
seed 13, 14, ``sram_2p.v:17``, a ROB read   A read with the enable high in a cycle whose word is used;
enable held high                            the word is used only after a read that has it high anyway
seed 13, 31, ``pmt.v:223``, bit 18 of the   A failed read, or a fill installed and looked up, of an
fill's index stuck at 0                     index with bit 18 set beside one that differs only in that
                                            bit. No such test was added in this release
==========================================  ============================================================

What was not run or stays open
------------------------------

* The reviewer's finding RC-1 (a memory reset at a push edge can split a
  word and its pointer) stays open; its fix was built (run G8) and taken
  back, since it let a word move at the first edge of the own reset.
* The bench's bad inputs and the probe periods ran on release 1.1 only.
* The grade's seed 13 survivor 31 has no test yet.
* The first call of the release checkout asked for ``--release`` and
  ``--record`` in one run; the grade's two runs that followed were made in
  the same checkout, whose only change was the record that the first wrote.

.. image:: ../doc/images/layout_1g25.png
   :alt: Routed layout of the 1.25 GHz grade

*The routed layout of the grade (run G10), drawn from its GDS by*
``make grade-picture`` *in the release checkout.*
