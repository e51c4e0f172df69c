Release 1.1
===========

Release 1.1 is release 1.0 with one ECO on its routed layout: the LAST_ERR
register and the fixes of the two reset races that the new bench found in
release 1.0 (*Last-failure index ECO*). Every figure below comes from one
clean checkout (run 12 for release 1.0, run 13 for the ECO), unless it names
another run. The checkout started with an empty build folder at 0a1c8f3 and
kept it as the later commits were pulled; each stage ran again where the
content of its inputs changed.

Release 1.0, rebuilt
--------------------

At 0a1c8f3 a clean checkout rebuilt the release 1.0 layout (``make final``,
run 12), whose DEF is byte for byte the released one. The commits after it
changed only the routed repair and the ECO's files, and the layout rebuilt at
49842da and at 478fe89 again gave the same DEF. ``make signoff`` on it ended::

    OPEN  bench        16 of 18 items passed
            fail run/test=hclk_inval: ... adjacency ... is none of versions 1 to 1
            fail run/test=mem_reset_pairs: BENCH ERROR ARID 1 reused while outstanding
    OPEN  coverage     1 of 2 items passed
    OPEN  mutants      0 of 1 items passed
    OPEN  gatesim      20 of 24 items passed
    SIGNOFF OPEN adj_resolver (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
      not applicable: frozen, antenna, rebuilt, levels, faults

Every other check, the record among them, passed with the figures of
release 1.0 (setup +69.6 ps at SS, hold +8.3 ps in shift at FF). The verdict
of the layout is unchanged; the bench is new. Its runs ``hclk_inval`` and
``mem_reset_pairs`` fail on the released RTL and stand in ``signoff/pending``,
and coverage and mutants can't run while a run fails
(*ROB capacity and mutants* gives their figures on the passing runs).

The ECO
-------

``make eco`` applied the three RTL patches and the bench patch to a copy of
the sources, synthesized it with the release's script, and changed the
routed layout of release 1.0::

    eco_cones: 302 register inputs restructured by synthesis with the same function on 4096 random patterns
    eco_cones: 97 registers added, 79 with a changed fan-in
    eco_cones: 569 gates copied, 1047 nets named
    eco: 668 nets and 666 cells created, 318 cells swept
    eco: 17 core flops into chain 8 after position 50, 267 flops in the chain now
    eco: 17 core flops into chain 10 after position 62, 267 flops in the chain now
    eco: 17 core flops into chain 11 after position 48, 267 flops in the chain now
    eco: 14 core flops into chain 12 after position 24, 264 flops in the chain now
    eco: 2 mem flops into chain 7 after position 105, 224 flops in the chain now
    eco: 22 hclk flops into chain 2 after position 130, 168 flops in the chain now
    eco: 666 cells added, 318 removed, 0 resized, 0 moved; 1187 nets to route, 519 of them stripped

The changed registers are the 21 bits of hrdata_q that read LAST_ERR, the
invalidate handshake (pending, request, index) and the flush flags and
pointers of both FIFOs. The other 302 register inputs that synthesis built
otherwise were left as released, and the equivalence check proves them. Of
the 97 new flops, 89 are scan flops and 8 are synchronizer stages, which
stay off the chains. Detailed routing of the patch ended with 0 violations.

The mode stage then repaired six slew misses on the copied cones (6 cells
resized, 2 buffers) and one hold miss of the stage's own extraction, -0.8 ps
in shift at FF into the new armed synchronizer of the request FIFO, with 3
buffers. It reported no other miss in any mode or corner.

The first tries of this stage broke in two ways, both mended in the flow.
Hold repair with the flow's 15 ps margin padded 43 ends with 777 buffers and
took setup at SS to -25.0 ps in func, and the stage stopped; the routed
repair now pads only the ends that miss a 5 ps margin. Without slew repair
the sign-off found 56 pins over 0.32 ns on three copied nets.

Sign-off of the ECO
-------------------

The first whole sign-off of the ECO (at 49842da, ``--record``) ran on a
layout whose slew repair had resized and moved one released cell, the reset
bypass ``u_rsync_core_h.u_bypass``, for the copied cones that read its output,
and on a design whose bench had 13 runs. It failed only these two items::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    FAIL  goals        8 of 9 items passed
            fail cells_moved: 1 (at most 0)
    SIGNOFF FAIL adj_resolver_eco (not signed off): 27 passed; failed: design, goals

The run ``last_err`` now shares the run of ``regs`` and ``test_mode``, cells
that the RTL places by name keep their size (a buffer takes their new loads),
and routed repairs resize only within a footprint. The ``runs/signoff.csv``
rows of the ECO are those of that first run. At 478fe89 the ECO was built
again from the same clean checkout (run 13), its frozen table matched the
committed one, and the release bars ended::

    PASS  design       14 of 14 items passed
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 318 changes
    PASS  equiv        6 of 6 items passed
    PASS  crossings    15 of 15 items passed
    PASS  slack        57 of 57 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     lines 99.726 % (729 of 731), branches 99.698 % (330 of 331)
    PASS  mutants      all 93.333 % (28 of 30), control 90 % (18 of 20)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 130 of 19968 compare points rest on 20000 random cycles
    PASS  gatesim      24 of 24 items passed
    PASS  ir           drop/VDD 1.3677 %, drop/VSS 1.4401 % (at most 3)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 80 of the die's 396 windows; --seed draws others
    PASS  lvs          7 of 7 items passed
    PASS  goals        cells_added 672 (at most 1200); cells_removed 318 (at most 800);
                       cells_resized 0 (at most 200); cells_moved 0 (at most 0);
                       nets_rerouted 1586 (at most 2500)
    PASS  record       20 of 20 items passed
    SIGNOFF PASS adj_resolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 0 changes of ports, pins, pin order and outline, and 0
placement changes beyond the 318 removed cells that its table lists. The
mutant survivors are those of release 1.0's default draw (8 and 12, control
93 and 106).

``make eco-own-checks`` on the same layout printed::

    Clock report passed at slow: insertion at most 350 ps, skew at most 80 ps  (func, shift, capture)
    Clock report passed at fast: insertion at most 350 ps, skew at most 80 ps  (func, shift, capture)
    check_scan: domain core  19 chains,  4810 flops
    check_scan: domain hclk   1 chains,   168 flops
    check_scan: domain mem    4 chains,   887 flops
    check_scan: PASS, 5865 flops in 24 chains
    Floorplan check passed, with 1 listed misses
    scan_sim: PASS, 24 chains, 5865 flops (73 s)
    xprop: PASS (1 s)
    occ_netlist: PASS
    check_targets: ok   SLVT 0 of 106243 instances, 0.0% (at most 25.0%)
    check_targets: ok   distinct-miss rate 114 M/s at a 400 ns round trip (at least 80)
    check_targets: PASS

``make eco-handoff`` wrote the views of release 1.1 into
``build/eco/handoff`` and its check passed: the timing models of every mode
and corner lie within 3.97 ps of the flat block at the FIB and rewrite ports
(tolerance 5 ps), and every view loads in a plain session.

Before and after
----------------

Slack from the sign-off, run 12 (release 1.0) against run 13 (release 1.1),
in ps:

=======  ======  ===========  ===========  ==========  ==========
Mode     Corner  Setup 1.0    Setup 1.1    Hold 1.0    Hold 1.1
=======  ======  ===========  ===========  ==========  ==========
func     SS      +69.6        +62.5        +40.4       +40.3
func     TT      +202.7       +202.3       +24.5       +24.5
func     FF      +267.1       +267.0       +13.8       +11.3
shift    SS      +236.4       +236.5       +32.9       +34.3
shift    TT      +309.0       +309.0       +17.3       +18.3
shift    FF      +343.8       +343.8       +8.3        +9.0
capture  SS      +69.6        +62.5        +40.4       +40.3
capture  TT      +202.7       +202.3       +24.5       +24.5
capture  FF      +267.1       +267.0       +13.8       +11.3
=======  ======  ===========  ===========  ==========  ==========

The worst setup path of release 1.1 runs from ``u_stats.carry_q[4]`` into the
UNCORR counter's upper half, beside the new registers; that of release 1.0
from axi_rvalid into ``u_axi.capture_data_q``.

Clocks from ``make clock-report`` in func mode (the same in shift and capture
within 0.1 ps), run 11 against run 13, in ps:

===================  =================  =================
Figure               Release 1.0        Release 1.1
===================  =================  =================
core insertion, SS   187.3 to 231.2     187.5 to 231.3
core skew, SS / FF   43.9 / 37.5        43.8 / 37.4
mem insertion, SS    217.4 to 224.0     217.4 to 224.0
mem skew, SS / FF    6.6 / 6.2          6.6 / 6.2
hclk insertion, SS   263.9 to 265.6     265.3 to 274.4
hclk skew, SS / FF   1.6 / 2.3          9.1 / 6.4
sinks core/mem/hclk  4795 / 911 / 158   4864 / 917 / 180
===================  =================  =================

Cells and wires, from the sign-off:

==========================  ============  ============
Figure                      Release 1.0   Release 1.1
==========================  ============  ============
synthesized cells           24,656        24,815
placed cells                30,418        30,772
cell area (um2)             4,554.2       4,612.6
wire length (um)            381,642       392,607
power (mW, estimate)        107.33        107.48
cells added / removed       --            672 / 318
cells resized / moved       --            0 / 0
nets rerouted               --            1,586
==========================  ============  ============

The ECO's cells on the layout
-----------------------------

.. image:: ../doc/images/layout_eco.png

New and resized cells are red, the removed cells of the old cones blue, the
macros outlined. They lie in the channel east of the second data macro, the
copied read multiplexer and the new registers at the north edge beside the
register file and the counters, and the FIFO and invalidate cones further
south. Drawn by ``make eco-picture`` (``scripts/eco_picture.py``) from the
GDS of run 13.

What was not run or is open
---------------------------

* Release 1.0 stays OPEN under the new bench, on the two runs that it fails
  and the checks that can't run with them (``signoff/pending``).
* The FIFO restart is not proven by the message model (the cases with a
  second reset ran out of time without an error), and the review of the fixes
  found a path at clock ratios above two that no test covers
  (*Design review*, E-12). The rule that a core or memory reset waits for
  CORE_READY and MEM_READY stands.
* Only the default mutant draw ran on release 1.1. The draws of seeds 7 and
  11 ran on release 1.0's RTL with the new bench (*ROB capacity and mutants*),
  and seed 11 caught 24 of 30, below the bar.
* hclk skew grew from 1.6 to 9.1 ps, because the 22 new hclk flops hang on
  the leaves of their nearest released flops; it is well inside 80 ps, and
  hclk has no skew target of its own.
* The message model with the FIFO change stands in a scratch copy only; the
  committed model is that of release 1.0.
