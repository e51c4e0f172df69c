Release 1.2
===========

Release 1.2 is release 1.1 and the 1.25 GHz grade, ``adj_resolver_1g25``:
the function of release 1.1 closed with core_clk at 0.800 ns, as a drop-in
replacement for release 1.1 (*Adjacency resolver specification*, section
"1.25 GHz grade"). The grade is built from the sources of release 1.1 with
no RTL change, so its RTL is that of release 1.1 (design review, rows GR-1
to GR-4, and *Closure of the 1.25 GHz grade*). Releases 1.0 and 1.1 rebuild
from the same head as before.

Figures of the grade come from run G5 unless a row names another run. G5 is
the layout that the release checkout rebuilt (see below).

Grade against release 1.1
-------------------------

Both columns come from whole sign-off runs of this session on the same
machine: release 1.1 from the run that renewed its record (SIGNOFF PASS), and
the grade from its whole run on G5. Power is that of the bench's workload run
at each grade's own core period, and every figure that rests on the macros'
timing or power is an estimate, since the macros have only a typical view.

=======================================  ===================  ===================
Figure                                   Release 1.1          1.25 GHz grade
=======================================  ===================  ===================
core_clk period                          889 ps               800 ps
setup slack at SS, func / capture        +62.5 / +62.5 ps     +30.5 / +30.5 ps
setup slack at SS, shift                 +236.5 ps            +195.0 ps
setup slack at TT / FF, func             +202.3 / +267.0 ps   +189.6 / +246.2 ps
hold slack at SS / TT / FF, func         +40.3 / +24.5 /      +39.0 / +24.5 /
                                         +11.3 ps             +13.1 ps
hold slack at SS / TT / FF, shift        +34.3 / +18.3 /      +23.6 / +10.4 /
                                         +9.0 ps              +2.7 ps
hold slack at FF, capture                +11.3 ps             +13.1 ps
synthesized cells (sign-off count)       24,815               25,011
placed cells (sign-off count)            30,772               30,417
cell area                                4,612.6 um2          4,580.5 um2
RVT / LVT / SLVT share of the logic      94.8 / 5.2 / 0%      90.7 / 9.2 / 0%
leakage                                  1.553 mW             1.554 mW
total power of the workload              107.5 mW             114.1 mW
of which macros                          94.1 mW              99.5 mW
wire length                              392,607 um           382,996 um
static IR drop, worse rail               1.44%                1.63%
core_clk insertion at SS / FF            187.5 to 231.3 /     174.9 to 210.2 /
                                         113.7 to 151.1 ps    107.4 to 140.8 ps
core_clk skew at SS / FF                 43.8 / 37.4 ps       35.3 / 33.4 ps
mem_clk insertion and skew at SS         217.4 to 224.0,      209.1 to 222.5,
                                         6.6 ps               13.5 ps
hclk insertion and skew at SS            265.3 to 274.4,      254.7 to 258.4,
                                         9.1 ps               3.7 ps
hit latency, distinct-miss rate          8 cycles, 114 M/s    8 cycles, 114 M/s
=======================================  ===================  ===================

The shares are those of ``scripts/check_targets.py``, over the cells other
than fill, decap and tap. The clock figures come from the own clock report
in func mode (the other modes agree within 0.2 ps); the insertion of every
tree stays under 350 ps and the skew under 80 ps in every mode at both
corners. The grade reads no SLVT library (*Closure of the 1.25 GHz grade*,
"Thresholds"), so its leakage matches release 1.1's; its power rises with
the clock.

Worst paths
-----------

================  ========================================================  ========================================================
Check             Release 1.1                                               1.25 GHz grade
================  ========================================================  ========================================================
setup, func, SS   ``u_stats.carry_q[4]`` to ``u_stats.high_q[4][23]``,      ``u_stats.high_q[1][0]`` to ``u_stats.high_q[1][23]``,
                  +62.5 ps                                                  +30.5 ps
hold, shift, FF   ``u_fill_fifo.wr_armed_q`` to its synchronizer,           ``scan_in[16]`` to ``u_axi.capture_data_q[22]``, the
                  +9.0 ps                                                   first flop of a chain, +2.7 ps
hold, func, FF    ``u_pmt.head_q[32][6]`` to ``u_stats.last_err_q[6]``,     the request FIFO's done synchronizer, stage 1 to
                  +11.3 ps                                                  stage 2, +13.1 ps
================  ========================================================  ========================================================

In both the worst setup path is the upper half of a 48-bit event counter,
which the plan review expected (row GR-2). The grade's worst hold path is a
scan input port into the first flop of its chain; its worst hold path inside
the block is +8.3 ps (the fill FIFO's read-side armed flag into its
synchronizer).

.. image:: ../doc/images/layout_1g25.png
   :alt: Routed layout of the 1.25 GHz grade

*The routed layout of the grade (run G5), drawn from its GDS by*
``make grade-picture``.
