Release 1.5
===========

Release 1.5 mends four faults of the RTL that every earlier release holds in
part (design review RF-1 to RF-4). Two of them deliver a stale adjacency to
the rewrite stage after software has read INVAL_BUSY as 0, and two let a core
reset change the counter snapshot while the register file copies it. Both
grades take the fix from one patch, ``eco/fix_races.patch``, and both are laid
out in full in release 1.1's outline and pins. Releases 1.0 to 1.4 are no
longer offered.

Causes and fixes
----------------

*Two INVAL writes back to back (RF-1).* The register file decided at the
address phase of an INVAL write whether to wait, from ``inval_busy``. An
earlier INVAL write sets its pending flag only at the edge that ends its data
phase, so a second write whose address phase is at that same edge saw the
register file idle, ended without a wait state, and overwrote the index at the
next edge, before the first request had risen. The first index then stayed
cached after INVAL_BUSY read 0. The STATUS read path already counted that
commit as busy; the address-phase decision now does too.

*An invalidate beside a fill (RF-2).* An invalidate placed in S1 at edge s
resolves against the pending-miss table at s+3 and clears the entry's match
bit there. A fill taken at that same edge counted as installable from the
match bit before the edge, and the invalidate's clear of ``install_live``
looked at the engine's entry register, which holds the entry only from that
edge on. With three or more waiters the walk was still running when the
install operation wrote the row after the invalidate's tag write. The install
condition now leaves out an entry that an invalidate clears at that edge.

*The snapshot at a core reset (RF-3, RF-4).* In release 1.4 the core logic
takes a core reset at its third edge and clears the snapshot's acknowledge,
data and LAST_ERR copy, while the register file sees the old acknowledge for
two more hclk edges and the reset only through its four flops. A _LO read
could then end OKAY with zeros, or with a torn copy where the clear lands in
the setup window of the register file's capture; the _HI words and LAST_ERR
keep that copy. Keeping the copy through the reset was not enough on its own:
after a reset shorter than a few core cycles, the core saw the register file's
old request again, took a new snapshot of the cleared counters and could
change the copy while the register file was still taking the old one. The
reset now clears the copy only while no request is seen, and after a reset the
core takes no copy until it has seen the request low, which the register file
lowers only after it has taken the copy or seen the reset. The request's
synchronizer is no longer reset, so that it shows the request as it stands.

The bench
---------

Three runs were added to the shared bench (every level runs them), and the
runs were regrouped to stay within the sign-off's twelve runs:

=====================  ==========================================================
Run                    What it checks
=====================  ==========================================================
``inval_pairs``        4 trials of two and 4 of three INVAL writes back to back,
                       each address phase at the edge that ends the data phase
                       before; every later write must wait, and each index must
                       miss with its new content after INVAL_BUSY reads 0
``inval_fill_sweep``   four lookups wait for one held read; the read's data is
                       released 5.0 to 25.0 ns after the INVAL address phase in
                       200 ps steps, each step at the next core_clk phase; the
                       waiters get the read's data and the next lookup misses
``snap_core_reset``    core_rst_n pulses for half a core cycle and for 20 cycles,
                       falling from 4 ns before a HIT_LO address phase to 20 ns
                       after it in 300 ps steps; an OKAY read returns the counts
                       from before the reset, and HIT_HI the same snapshot
=====================  ==========================================================

``signoff run --only bench`` on each level (``bench`` line, failing runs):

==================  =====================  ==================================================
Level               Bench                  Failing runs
==================  =====================  ==================================================
release 1.5         18 of 18 passed        none (0.800 ns; the base grade's sign-off below)
release 1.4         15 of 18               ``inval_pairs``, ``inval_fill_sweep``,
                                           ``snap_core_reset``
release 1.1         16 of 18               ``inval_pairs``, ``inval_fill_sweep``
release 1.0         14 of 18               ``inval_pairs``, ``inval_fill_sweep``, and the
                                           listed ``hclk_inval``, ``mem_reset_pairs``
==================  =====================  ==================================================

On release 1.4 the runs report::

    inval_pairs: trial 0, 2 INVAL writes back to back: write 2 (index 80001) ended with no
      wait state while the invalidate of 80000 ran
    inval_fill_sweep: step 9, read data 6.8 ns after the INVAL address phase: index 80009
      hit after INVAL_BUSY read 0
    snap_core_reset: step 40, core_rst_n low for 0.445 ns from 8.013 ns after the HIT_LO
      address phase: HIT_LO answered OKAY with 0, the counters held 2 before the reset

With two waiters the fill race does not show on release 1.4, with three it
does, so the run uses four. Releases 1.0 and 1.1 pass ``snap_core_reset``,
since their register file sees the core reset as the port falls. The failing
runs of releases 1.0, 1.1 and 1.4 are listed in ``signoff/pending``, with the
coverage and mutant checks that cannot run while they fail.

RTL simulation has no setup window, so the bench shows the snapshot fault
only as a read answered OKAY with the counters' value after the reset. The
late-synchronizer models make only synchronizer stages resolve late and do
not reach the register file's capture of the copy, so a torn copy is not
simulated; the snapshot crossing's written reason in both sign-off
configurations states the case and why the fix closes it.

Five bad inputs each undo one part of the fix on the release 1.5 sources and
run at 0.889 and 0.800 ns (``tests/bench/bad_inputs.sh``, seventh field
``grade``):

=================================  ====================  ==========================
Case                               File                  Caught by
=================================  ====================  ==========================
``inval_write_behind_commit``      rtl/ahb_regs.v        ``inval_pairs``
``pmt_take_beside_inval``          rtl/pmt.v             ``inval_fill_sweep``
``snap_reset_clears_copy``         rtl/stat_counters.v   ``snap_core_reset`` (all
                                                         three parts undone)
``snap_reset_clears_held_copy``    rtl/stat_counters.v   ``snap_core_reset``, both
                                                         pulse widths
``snap_no_rearm``                  rtl/stat_counters.v   ``snap_core_reset``, short
                                                         pulses
=================================  ====================  ==========================

``bash tests/bench/bad_inputs.sh`` ran all 17 cases, the 12 earlier ones
included, and ended ``every bad input caught`` after 16 min, beside a
sign-off run.

The bench's HIT_HI check is weak: the counters never pass 2^32 in
simulation, so the _HI words are always 0, and a mutant that reads them as 0
survives (mutant 7).

The layout
----------

The cone comparison of release 1.4 against the patched sources first missed
``u_regs.hreadyout_q`` and ``u_regs.wait_inval_q``: their next state differs
only with an INVAL address decode and a handshake state together, which no
random pattern hits. ``scripts/eco_cones.py --prove`` now hands every input
that the patterns find unchanged to a solver (z3); it found those two and
proved the other 5,774 inputs unchanged in 53 s. The bad case
``make eco-cones-rare-bad`` shows the patterns missing a change under 24
inputs and the solver finding it.

Run 17 took the fix as a third ECO on release 1.4's layout (commit d3c2081):
1 register added, 268 changed, 1,357 copied gates. Its routed repair changed
no cell and left functional setup at SS 74.7 ps short (298 ends). The worst
path runs from ``u_pmt.engine_entry_q[37]`` through the walk's tail compare to
``walk_state_q[1]``: the copied cones of ``install_req`` and ``install_live``
read the one-hot engine entry again, so its flop drove 13 loads (11.8 fF,
171 ps) where release 1.4's drove 4 (2.5 fF, 104 ps), on a path that had
32 ps in release 1.4.

Both grades were therefore laid out in full, with the 1.25 GHz grade's
settings and release 1.1's pins (``flow/config_1g125.mk``, ``make base``;
``make grade``). Each run took about two minutes. The base grade (run B1)
closed at the mode stage with func setup +55.5 ps and capture +49.9 ps at SS,
after one shift hold end at FF (-4.8 ps) was padded; the grade (run G13)
with +35.2 and +28.6 ps. The equivalence checker proved the base grade's
synthesized and placed netlists equal to the sources.

Sign-off
--------

The development runs, in the working copy with ``NUM_CORES`` at 8, one
sign-off at a time:

* ``make base-signoff`` (no flag) passed every check but ``record``, which
  had no row yet, and every own check. ``signoff run
  signoff/adj_resolver_1g125.toml --record`` then ended ``SIGNOFF PASS
  adj_resolver_1g125: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record`` and wrote the level's rows into ``runs/signoff.csv``.
* ``make grade-signoff GRADE_SIGNOFF_FLAGS=--record`` ended ``SIGNOFF PASS
  adj_resolver_1g25: 29 passed; not applicable: antenna, rebuilt, levels,
  faults, record``, with every own check passing, and renewed the grade's
  rows.
* With the bench of the three new runs, ``signoff run
  signoff/adj_resolver_1g125.toml --release`` ended::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS adj_resolver_1g125: 30 passed; not applicable: antenna, rebuilt, levels, faults

* ``signoff run signoff/adj_resolver_1g25.toml --release`` then passed the
  same checks and ended ``SIGNOFF PASS adj_resolver_1g25: 30 passed; not
  applicable: antenna, rebuilt, levels, faults``.

The own checks of both levels printed::

    Clock report passed at slow: insertion at most 350 ps, skew at most 80 ps   (each mode)
    Clock report passed at fast: insertion at most 350 ps, skew at most 80 ps   (each mode)
    check_scan: PASS, 5862 flops in 24 chains
    Floorplan check passed, with 1 listed misses
    scan_sim: PASS, 24 chains, 5862 flops
    xprop: PASS
    occ_netlist: PASS                                  (PLL at 889 ps; 800 ps in the grade)
    check_targets: ok   SLVT 0 of 30693 instances other than fill, decap and tap, 0.0% (at most 25.0%)
    check_targets: ok   distinct-miss rate 114 M/s at a 400 ns round trip (at least 80)
    check_targets: PASS
    xprop: PASS                                        (make xprop-minimum)
    check_rdc: PASS (base)                             (synthesized and routed netlists)

``make base-handoff grade-handoff`` wrote both levels' views and passed their
checks (``Hand-off check passed: models within 5 ps of the flat block at the
FIB and rewrite ports``). The lumped input wire makes FIB setup read 13.7 ps
worse than flat in the base grade and 11.9 ps in the grade.

=============================  ================  ================
Figure                         Base (B1)         Grade (G13)
=============================  ================  ================
setup, func SS                 +64.2 ps          +48.6 ps
hold, worst (shift FF)         +6.9 ps           +4.5 ps
synthesized cells              25,244            25,874
wire                           363,182 um        367,637 um
workload power, leakage        107.3, 1.553 mW   114.2, 1.556 mW
IR drop, VDD / VSS (estimate)  1.30 / 1.43%      1.30 / 1.23%
coverage, lines / branches     99.7 / 99.7%      99.7 / 99.7%
mutants, all / control         27/30, 17/20      27/30, 17/20
=============================  ================  ================

The mutant survivors are those of release 1.4, for the reasons in
``bench_1_4.rst``: default 7 (the high words), 10 (a settled count), 13 (the
context memory's write clock) and control 104, 106 and 109, which are
release 1.4's 103, 105 and 108 renumbered by the new register (the CACHE_EN
gate of the row write, the other settled count and the drain start). Control
98 was proved equivalent.

What was not run: the protocol models, the SEC-DED unit bench and the seed-13
mutant draws. The reset-crossing check takes no input port as a source, and
no ATPG was run.

The release checkout
--------------------

Release 1.5 is commit c56946a. A clean clone of it, with an empty build
folder, ran ``make signoff`` with ``NUM_CORES`` at 8 and ended with exit 0
after 5,513 s. It rebuilt releases 1.0 and 1.1 and both grades, each DEF byte
for byte as the development run's:

====================  ================================================================
Layout                DEF sha256 (first 16 digits)
====================  ================================================================
release 1.0           251a1efe1a287d95
release 1.1           af8a07c12fcebafd
adj_resolver_1g125    36e02c8544c1ff68
1.25 GHz grade        95968db2073f303a
====================  ================================================================

Its verdicts, in order::

    SIGNOFF PASS adj_resolver_1g125: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adj_resolver_1g125: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS adj_resolver_1g25: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adj_resolver_1g25: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone stood outside the project's usual folder, where the sign-off finds
no locked limits to compare, so its lock check had nothing to judge; the
development runs above passed it (30 checks). The record runs left
``runs/signoff.csv`` unchanged, and every own check of both levels passed
(``check_scan``, ``scan_sim``, ``xprop``, ``occ_netlist``, ``check_targets``,
``check_rdc`` on both netlists).

Beside it, a second clean clone of c56946a ran ``bash .ci/run`` with an empty
HOME: 48 passed, 0 failed, 686 s. Releases 1.0 and 1.1 end open there on
their listed runs, as ``signoff/pending`` gives.


On a replaced machine
---------------------

The machine was replaced after the release checkout. On the new one, at
commit eab2f08 (the release's sources, with records only added), ``make
signoff`` ran in the project's folder from an empty build folder with
``NUM_CORES`` at 8 and ended with exit 0 after 4,565 s. It rebuilt the four
layouts byte for byte (DEF sha256 ``251a1efe1a287d95``,
``af8a07c12fcebafd``, ``36e02c8544c1ff68``, ``95968db2073f303a``, as in the
table above), and its verdicts were::

    SIGNOFF PASS adj_resolver_1g125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adj_resolver_1g125: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS adj_resolver_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adj_resolver_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

Here the lock check found the locked limits and passed. The record runs left
``runs/signoff.csv`` unchanged, and every own check of both levels passed as
listed above. A clean clone of eab2f08 ran ``bash .ci/run`` with an empty
HOME before it: 48 passed, 0 failed, 351 s.
