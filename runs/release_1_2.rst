Release 1.2
===========

Release 1.2 is release 1.1 and the 1.25 GHz grade, ``adj_resolver_1g25``:
the function of release 1.1 closed with core_clk at 0.800 ns, as a drop-in
replacement for release 1.1 (*Adjacency resolver specification*, section
"1.25 GHz grade"). The grade is built from the sources of release 1.1 with
one patch, the FIFO flush as a four-phase request and acknowledge, which
fixes a fault of release 1.1 that the cut-down flush model found (design
review RV-10). No timing path needed an RTL change (rows GR-1 to GR-4, and
*Closure of the 1.25 GHz grade*). Releases 1.0 and 1.1 rebuild from the same
head as before.

The release checkout
--------------------

A clean checkout of 35ed41f, with an empty build folder, ran ``make final``,
``make eco`` and ``make grade``. Release 1.0's DEF was byte for byte the
released one, release 1.1's the one of its release, and the pin table of
release 1.1 matched the committed one (``make grade-pin-table``). ``make
signoff`` then ended::

    SIGNOFF OPEN adj_resolver (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS adj_resolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the own checks of both passing (clock report, scan check and shift
simulation, floorplan check with its listed miss, four-state reset
simulation, controller pulses, ``check_targets: PASS``). Release 1.0 is open
on the two runs that its RTL fails, as before; release 1.1 passed every
check, its record among them.

The grade's sign-off of that run was stopped when the FIFO fix came in. The
same checkout pulled 62b8d91, which changes only the grade's sources and
configuration, rebuilt the grade (run G6, the same DEF as the development
run) and ran ``make grade-signoff GRADE_SIGNOFF_FLAGS=--record``::

    OPEN  bench        17 of 18 items passed
            fail run/test=regs,test_mode,last_err: BENCH FAIL ... BENCH ERROR test mode:
            fib_ready after 255 captures, expected 256 [open: ...]
    OPEN  coverage, mutants (cannot run while that run fails), gatesim 22 of 24
    SIGNOFF OPEN adj_resolver_1g25 (not signed off): 25 passed; open: bench, coverage, mutants,
      gatesim; not applicable: antenna, rebuilt, levels, faults, record

and its own checks printed::

    Clock report passed at slow: insertion at most 350 ps, skew at most 80 ps   (each mode)
    Clock report passed at fast: insertion at most 350 ps, skew at most 80 ps   (each mode)
    check_scan: PASS, 5873 flops in 24 chains
    Floorplan check passed, with 1 listed misses
    scan_sim: PASS, 24 chains, 5873 flops (63 s)
    735600 after reset: 30 control outputs checked for 300000 ps, 0 unknown
    occ_pulse_tb: PLL period 800 ps, scan period 10000 ps, shortest phase 380 ps
    occ_netlist: PASS
    check_targets: ok   SLVT 0 of 31058 instances other than fill, decap and tap, 0.0% (at most 25.0%)
    check_targets: ok   distinct-miss rate 114 M/s at a 400 ns round trip (at least 80)
    check_targets: PASS

The one open item is the locked bench's run at the grade's period (GR-5):
the design gives the capture pulse as specified, the bench expects none.
``signoff run signoff/adj_resolver_1g25.toml --release`` can't pass while it
stands and was not run. The grade's figures in ``runs/signoff.csv`` were
written by this run.

Grade against release 1.1
-------------------------

Both columns come from whole sign-off runs on the same machine, made for
this release: release 1.1 from the run that renewed its record (SIGNOFF
PASS), and the grade from the release checkout's run on G6. Power is that of
the bench's workload run at each grade's own core period, and every figure
that rests on the macros' timing or power is an estimate, since the macros
have only a typical view.

=======================================  ===================  ===================
Figure                                   Release 1.1          1.25 GHz grade
=======================================  ===================  ===================
core_clk period                          889 ps               800 ps
setup slack at SS, func / capture        +62.5 / +62.5 ps     +28.6 / +28.6 ps
setup slack at SS, shift                 +236.5 ps            +189.5 ps
setup slack at TT / FF, func             +202.3 / +267.0 ps   +171.9 / +233.3 ps
hold slack at SS / TT / FF, func         +40.3 / +24.5 /      +41.4 / +24.9 /
                                         +11.3 ps             +13.1 ps
hold slack at SS / TT / FF, shift        +34.3 / +18.3 /      +25.8 / +15.4 /
                                         +9.0 ps              +9.1 ps
hold slack at FF, capture                +11.3 ps             +13.1 ps
synthesized cells (sign-off count)       24,815               25,644
placed cells (sign-off count)            30,772               31,046
cell area                                4,612.6 um2          4,606.5 um2
RVT / LVT / SLVT share of the logic      94.8 / 5.2 / 0%      83.9 / 16.0 / 0%
leakage                                  1.553 mW             1.556 mW
total power of the workload              107.5 mW             114.1 mW
of which macros                          94.1 mW              99.5 mW
wire length                              392,607 um           353,311 um
static IR drop, worse rail               1.44%                1.52%
core_clk insertion at SS / FF            187.5 to 231.3 /     185.6 to 219.6 /
                                         113.7 to 151.1 ps    111.2 to 143.4 ps
core_clk skew at SS / FF                 43.8 / 37.4 ps       34.0 / 32.2 ps
mem_clk insertion and skew at SS         217.4 to 224.0,      207.9 to 226.1,
                                         6.6 ps               18.2 ps
hclk insertion and skew at SS            265.3 to 274.4,      255.9 to 261.1,
                                         9.1 ps               5.2 ps
hit latency, distinct-miss rate          8 cycles, 114 M/s    8 cycles, 114 M/s
=======================================  ===================  ===================

The shares are those of ``scripts/check_targets.py``, over the cells other
than fill, decap and tap. The clock figures come from the own clock report
in func mode (the other modes agree within 0.2 ps); the insertion of every
tree stays under 350 ps and the skew under 80 ps in every mode at both
corners. The grade reads no SLVT library (*Closure of the 1.25 GHz grade*,
"Thresholds"), so its leakage stays at release 1.1's; its power rises with
the clock.

Worst paths
-----------

================  ========================================================  ========================================================
Check             Release 1.1                                               1.25 GHz grade
================  ========================================================  ========================================================
setup, func, SS   ``u_stats.carry_q[4]`` to ``u_stats.high_q[4][23]``,      ``u_stats.low_q[3][0]`` to ``u_stats.low_q[3][23]``,
                  +62.5 ps                                                  +28.6 ps
hold, shift, FF   ``u_fill_fifo.wr_armed_q`` to its synchronizer,           ``u_req_fifo.wr_gray_q[1]`` to its synchronizer,
                  +9.0 ps                                                   +9.1 ps
hold, func, FF    ``u_pmt.head_q[32][6]`` to ``u_stats.last_err_q[6]``,     ``u_stats.snap_data[17]`` to ``u_stats.snap_data[209]``,
                  +11.3 ps                                                  +13.1 ps
================  ========================================================  ========================================================

In both the worst setup path is a 24-bit half of a 48-bit event counter,
which the plan review expected (row GR-2).

.. image:: ../doc/images/layout_1g25.png
   :alt: Routed layout of the 1.25 GHz grade

*The routed layout of the grade (run G6), drawn from its GDS by*
``make grade-picture``.
