Release 1.0
===========

Release 1.0 is commit dfacc5f, signed off by ``signoff run signoff/adj_resolver.toml --release``: SIGNOFF PASS, 29 checks passed and 5 not applicable. The release run (run 11) started from a
clean clone of commit f2636b9 with an empty ``build/``, linked to a new
folder, and ran in this order:

=====================================  =======  ==========  ===============================================
Step                                   Commit   Minutes     Verdict
=====================================  =======  ==========  ===============================================
``make final``                         f2636b9  4           layout built; the mode stage made 2 repairs, the
                                                            ECO stage none
``make signoff``                       f2636b9  31          SIGNOFF FAIL on ``record`` alone (below)
``make own-checks``                    f2636b9  1           failed in the floorplan check (below)
``make handoff``                       f2636b9  3           hand-off check passed
``signoff run ... --release``          f2636b9  37          SIGNOFF FAIL on ``record`` alone (below)
``signoff run ... --record``           3a9e78e  44          SIGNOFF PASS, 28 checks
``make own-checks``                    3a9e78e  2           passed, with the utilization as a listed miss
``signoff run ... --release``          dfacc5f  30          SIGNOFF PASS, 29 checks, record included
=====================================  =======  ==========  ===============================================

The first whole sign-off passed 28 checks and failed ``record`` alone, since
``runs/signoff.csv`` still held the figures of run 7::

    fail setup_slack_ns: 0.069602, recorded as -0.024999 (within 0.0178)
    fail hold_slack_ns: 0.00828, recorded as -0.010637 (within 0.0178)
    fail synth_cells: 24656, recorded as 25430 (within 509)

The project's floorplan check failed on the final DEF, because it counted the
filler and decap cells into the utilization (91.7%). Commit 3a9e78e leaves
them out, which gives 50.8% routed, and the floorplan check then passes with
its one listed miss. The layout's inputs did not change, so the clone was
brought to that commit and the layout kept. The whole sign-off ran again with
``--record``, which wrote ``runs/signoff.csv``, and that file was committed
before the last release run. The release run at dfacc5f then passed every
check under the release bars, ``record`` among them::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS adj_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first release run at f2636b9 was started by the run script right after
the hand-off, and so ran beside the ``--record`` run, both on eight threads,
which oversubscribed the machine's 15 cores and made both slower. It
failed on ``record`` alone, for the same stale figures, and passed every
other check under the release bars.

Sign-off by check
-----------------

The whole sign-off at commit 3a9e78e (``signoff run ... --record``), by check.
N/A is the command's own verdict where a check had nothing to judge: no frozen
design, no antenna rules in the kit, no rebuilt view, no hardened block, no
listed fault, and ``record`` writes rather than compares under ``--record``.

============  ========  ==========
Check         Verdict   Items
============  ========  ==========
lock          PASS      2 of 2
design        PASS      14 of 14
bench         PASS      18 of 18
coverage      PASS      3 of 3
mutants       PASS      2 of 2
gatesim       PASS      24 of 24
size          PASS      2 of 2
equiv         PASS      6 of 6
rtl           PASS      7 of 7
structure     PASS      7 of 7
crossings     PASS      15 of 15
frozen        N/A       --
placement     PASS      4 of 4
macros        PASS      15 of 15
grid          PASS      7 of 7
routing       PASS      6 of 6
antenna       N/A       --
power         PASS      5 of 5
ir            PASS      2 of 2
drc           PASS      3 of 3
lvs           PASS      7 of 7
corners       PASS      14 of 14
parasitics    PASS      3 of 3
slack         PASS      57 of 57
clocks        PASS      33 of 33
electrical    PASS      19 of 19
sdc           PASS      35 of 35
constrained   PASS      26 of 26
exceptions    PASS      3 of 3
rebuilt       N/A       --
levels        N/A       --
goals         PASS      4 of 4
faults        N/A       --
record        N/A       --
============  ========  ==========

Excerpts
--------

From ``build/signoff/full`` of that run::

    PASS  slack        57 of 57 items passed
          setup/func/SS      0.069602 ns, axi_rvalid to u_axi.capture_data_q
          hold/func/FF       0.013846 ns
          setup/shift/SS     0.23645 ns
          hold/shift/FF      0.00828 ns, u_req_fifo.wr_gray_q[0] into its synchronizer
          setup/capture/SS   0.069602 ns
          hold/capture/FF    0.013847 ns
    PASS  ir           drop/VDD: 1.3677 % (at most 3), 9.57 mV at clkbuf_macro5343 (289.602, 85.05)
                       drop/VSS: 1.4401 % (at most 3), 10.1 mV at clkbuf_macro5343 (289.602, 85.32)
          note: static, with ideal supplies: VDD over its 41 pin shapes on M9; VSS over its 41 pin shapes on M9
    PASS  drc          deck: ran 258 rules
          note: the deck ran on 80 of the die's 396 windows; --seed draws others
    PASS  lvs          0 shorts; 0 of 620 ports lack their label on their pin
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  routing      0 of 32183 signal nets open; 0 violations; 0 shorts; 0 nets above M7
    PASS  rtl          7 of 7 items passed
          note: not a full proof: 130 of 19677 compare points rest on 20000 random cycles
    PASS  coverage     lines 99.145 % (696 of 702), branches 98.73 % (311 of 315)
    PASS  mutants      all 93.333 % (28 of 30), control 90 % (18 of 20)
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       port_skew/func/SS/core_clk_occ 0.013777 ns (at most 0.04445)
    PASS  goals        bench_hit_latency_cycles 8 (at most 9); die_area_um2 37325 (at most 37325)
    figures: synth_cells=24656 cell_area_um2=4554.2 wire_length_um=3.8164e+05 power_mw=107.33
    SIGNOFF PASS adj_resolver: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

``make own-checks`` ran twice on this layout. The first run (13:57) failed
only in the floorplan check, which counted filler and decap cells into the
routed utilization (91.7%); the clock report of that run::

    Clock trees in func mode at slow
    tree       corner  sinks  min (ps)  max (ps)      skew  west max  east max
    core       slow     4795     187.3     231.2      43.9     209.8     231.2
    mem        slow      911     217.4     224.0       6.6         -         -
    hclk       slow      158     263.9     265.6       1.6         -         -
    Clock report passed at slow: insertion at most 350 ps, skew at most 80 ps
    Clock trees in func mode at fast
    core       fast     4795     113.6     151.1      37.5     133.1     151.1
    mem        fast      911     125.4     131.6       6.2         -         -
    hclk       fast      158     153.5     155.8       2.3         -         -
    Clock report passed at fast: insertion at most 350 ps, skew at most 80 ps

It passed in shift and capture at both corners too. After the floorplan check
left those cells out (3a9e78e), the second run (14:51) printed::

    check_scan: domain core  19 chains,  4745 flops
    check_scan: domain hclk   1 chains,   146 flops
    check_scan: domain mem    4 chains,   885 flops
    check_scan: PASS, 5776 flops in 24 chains
    Floorplan check passed, with 1 listed misses
    scan_sim: PASS, 24 chains, 5776 flops (64 s)
    xprop: PASS (1 s)
    occ_netlist: u_occ_core: passed (19 s)
    occ_netlist: u_occ_mem: passed (26 s)
    occ_netlist: PASS
    check_targets: ok   SLVT 0 of 106036 instances, 0.0% (at most 25.0%)
    check_targets: ok   distinct-miss rate 114 M/s at a 400 ns round trip (at least 80)
    check_targets: PASS

The listed miss is the utilization row of ``signoff/pending``.

Not signed off
--------------

The 54% starting utilization is not met (47.8% at the floorplan, 50.8%
routed) and stands in ``signoff/pending`` as the project's own row. The notes
of the sign-off that qualify a pass are listed in the README: the DRC deck ran
on 80 of 396 windows, LVS traced metal without device extraction, 130 RTL
compare points rest on random simulation, and the macro figures are estimates.
