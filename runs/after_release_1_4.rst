After release 1.4
=================

This record covers two pieces of work after release 1.4 (961fa73):

* A rebuild of every level on a replaced machine, from commit 328c812 and an
  empty build folder. That commit is release 1.4 with bench bookkeeping and
  records after it, and no change to the RTL, constraints or layout steps.
* A bench that holds the release 1.4 edges where the release's bench did
  not (commits 0f5e26b and 5dc27d0), and the ``--release`` runs of both
  release 1.4 levels on it.

None of this changes the RTL, the constraints or a layout.

CI
--

A clean clone of 328c812 ran ``bash .ci/run`` with an empty HOME. All 41
steps passed, with 0 failed, in 497 s (``real 8m17s``), while the rebuild
below ran beside it. After the bench changes below, a clean clone of
9e40ebb passed all 41 steps again, in 542 s (``real 9m2s``), with the
machine otherwise idle.

The whole sign-off
------------------

``make signoff`` ran in the working copy with ``NUM_CORES`` at 8. It
finished with exit 0 after 6,723 s, which is less than the release
checkout's 10,858 s on the earlier machine. Each layout's DEF came out byte
for byte as the release's (SHA-256 shown):

====================  ================================================================
Layout                DEF sha256
====================  ================================================================
release 1.0           251a1efe1a287d9599a06e27e47d6c14475f67bc9b35f8f31751df8b42ec94c4
release 1.1           af8a07c12fcebafd0b206cc82fb0970fc34a885690d726a010682c7174eb8ce1
adj_resolver_eco2     457d0087d72f36475880ce9e7359589bcd0e7c86f3faae11c457d815dd4f1407
1.25 GHz grade        416147c0505007fd5761fa6a21781efdbe2678112fb8e353bd2ef59b494029c4
====================  ================================================================

Its sign-off verdicts, in the target's order::

    SIGNOFF PASS adj_resolver_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adj_resolver_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS adj_resolver_1g25: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS adj_resolver_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN adj_resolver (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS adj_resolver_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second and fourth lines are the ``--release`` runs of both release 1.4
levels. Release 1.0 is open only on its two listed runs, as before. The own
checks of every level passed, including the reset-crossing check on both
release 1.4 levels (``check_rdc: PASS (eco2)``, ``check_rdc: PASS
(grade)``).

The record runs' figures equal those of the release checkout, so
``runs/signoff.csv`` did not change. The figures are:

* ``adj_resolver_eco2``: setup +11.0 ps (0.010953 ns), hold +10.1 ps
  (0.010118 ns), 25,925 synthesized cells, 426,119 um of wire, 107.38 mW
  and 1.553 mW of leakage.
* The 1.25 GHz grade: setup +48.5 ps, hold +6.5 ps, 25,230 cells, 376,099 um
  of wire and 114.14 mW.

Coverage is 99.7% of lines and of branches on both levels.

The release record says that the mutant draws of release 1.4 ran on the bench
as it stood before its last edit. This run drew the default mutants on the
edited bench of 328c812. The score is 27 of 30 and 17 of 20 control on both
levels. The survivors are 7, 10 and 13, and control 103, 105 and 108: the
same as before, for the reasons in ``bench_1_4.rst``. Release 1.1 drew 28 of
30 and 18 of 20 (survivors 8, 12, control 93, 106), as before. Seed 13 was
not drawn again.

Hand-off views
--------------

``make eco2-handoff grade-handoff`` then wrote both levels' views from
these layouts and checked them. Both checks passed::

    Hand-off check passed: models within 5 ps of the flat block at the FIB and rewrite ports, resolved inputs within 0.5 ps of the committed form

Each mode and corner's model is written in a session of its own, with only
that corner's libraries loaded (``flow/handoff/write_model.tcl``). The clock
ports are left undriven, so no driver adds to the model's arcs
(``flow/handoff/resolve_sdc.tcl``). The fast models therefore carry the fast
clock-to-output: at the rw_valid port the ``func`` model's smallest rise is
661.8 ps at SS, 471.0 at TT and 364.6 at FF for ``adj_resolver_eco2``, and
606.3, 439.1 and 340.9 ps for the grade.

The bench's last release 1.1 bounds
-----------------------------------

The bench of release 1.4 had three gaps (``bench_1_4.rst``, "What was not
run"):

* With ``RESET_EDGES_1_4`` set, two of its checks still used release 1.1's
  edges.
* It read no register at E1 or E2 of a long hrst_n reset.
* No run read LAST_ERR at the hclk edges that follow a core reset's fall
  (design review RR-4).

The bench after the release holds the edges of *Reset edges from release
1.4* in the interface in all three places. Without the define each change reduces to the earlier code
(``RELEASE_EDGES`` is 2), so releases 1.0 and 1.1 run as before.

==========================================  ================================================================
Hunk                                        Change and reason
==========================================  ================================================================
``core_edges_out``, ``mem_edges_out`` and   A domain counts as in reset until its last release edge,
the port checks of both agents              ``RELEASE_EDGES`` (the fourth edge with the define, the second
                                            without), since the interface opens the ports at the fourth
                                            edge after the port rises. The check that holds fib_ready,
                                            rw_valid, axi_arvalid and axi_rready low until then, and the
                                            waits for the first cycle after a reset, count to it
``test_hclk_reset``                         With the define, a CTRL read whose address phase is at E1, and
                                            one at E2, of an hrst_n reset held for four more cycles must
                                            answer OKAY with CTRL's value (2). CTRL must then read 3 after
                                            the release, since the reset still sets it at E3
``last_err_probe``, in ``eco/bench.patch``  The LAST_ERR read after a core reset starts after the core
                                            domain's last release edge (``RELEASE_EDGES`` core edges), not
                                            after the second. The hunk headers of the patch's later hunks
                                            of ``tb/adj_resolver_tb.sv`` follow the 24 added lines
``test_last_err``, in ``eco/bench.patch``   With the define, six rounds each fail one read, take its
                                            snapshot, let core_rst_n fall just after an hclk edge and read
                                            LAST_ERR with its address phase at hclk edge 1 to 6 after the
                                            fall. Every read must answer OKAY. The reads at edges 1 to 4
                                            may return the earlier failure or 0. From edge 5 they must
                                            return 0, since the register file clears LAST_ERR at the fourth
                                            edge and a read returns the value from before its address
                                            phase's edge. The interface says this in those words now
==========================================  ================================================================

Runs on the bench after the release (all at 0.889 ns unless named):

* ``signoff run ... --only lock,design,bench``, each level with its own
  ``--out``:

  * ``adj_resolver_eco2``, the 1.25 GHz grade and release 1.1 each passed 18
    of 18 bench runs.
  * Release 1.0 passed 16 of 18, open only on its two listed runs.
  * In the grade's and ``adj_resolver_eco2``'s hclk_reset runs the bench
    printed ``hclk_reset: CTRL read at E1 and at E2 of a long hrst_n reset``
    with no error. The LAST_ERR read of ``adj_resolver_eco2`` came 3.801 ns
    after the core domain's fourth release edge, where it came 1.579 ns
    after the second before.
* In the ``last_err`` run, both release 1.4 levels returned the earlier
  failure at edges 1 to 4 and 0 at edges 5 and 6, for example for
  ``adj_resolver_eco2``::

      last_err: address phase at hclk edge 4 after the fall: LAST_ERR 80080338
      last_err: address phase at hclk edge 5 after the fall: LAST_ERR 00000000

* ``BENCH_BAD_BUILD=build/bench_bad_after bash tests/bench/bad_inputs.sh``
  ran all 12 cases with the bench after the release, and ended ``every bad
  input caught``. A case may now take the sources of release 1.4 (a seventh
  field). These cases are new or changed:

  * The case ``edges_1_1_under_1_4`` runs release 1.1 under the release
    1.4 edges. It now also fails the new reads, as it must, since release
    1.1 takes hrst_n at once::

        caught: read of CTRL at hclk edge 1 of a long hrst_n reset answered ERROR
        caught: read of CTRL at hclk edge 2 of a long hrst_n reset answered ERROR

  * The new case ``axi_arvalid_held_through_reset``
    (``tests/cases/axi_arvalid_held_through_reset.sed``, on the sources of
    release 1.4) makes two changes. The read-address valid keeps its value
    through the memory reset, and the port no longer takes the internal
    reset. The port's own gate then shows a stale valid from the second
    release edge::

        case axi_arvalid_held_through_reset: tests/cases/axi_arvalid_held_through_reset.sed on rtl/axi_rd_master.v
          run mem_reset at 0.889 ns: BENCH FAIL, 79 errors
          caught: axi_arvalid or axi_rready high while the memory domain is in reset

    By hand, a build of this case ran ``mem_reset`` and ``mem_reset_pairs``,
    which printed that line 61 times. A copy with the port check's bound set
    back to two edges printed the same other errors, but not that line. So
    the case shows the tightened bound itself failing.

  * The new case ``last_err_clear_late``
    (``tests/cases/last_err_clear_late.sed``, on the sources of release 1.4)
    clears LAST_ERR one edge later, through a second copy of the registered
    core reset. It fails only the new check::

        case last_err_clear_late: tests/cases/last_err_clear_late.sed on rtl/ahb_regs.v
          run last_err at 0.889 ns: BENCH FAIL, 1 errors
          caught: LAST_ERR read at hclk edge 5 after core_rst_n fell

* No bad input shows the LAST_ERR read after a core reset's release failing
  at its new edge. That read expects 0, which release 1.1 and both release
  1.4 levels give at either edge.
* On the bench of commit 5dc27d0, each level had a ``--release`` run with
  its own ``--out``: ``signoff run signoff/adj_resolver_eco2.toml
  --release`` (``build/signoff/eco2_release_after``), then the same for
  ``signoff/adj_resolver_1g25.toml`` (``build/signoff/grade_release_after``).
  They ended::

      SIGNOFF PASS adj_resolver_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
      SIGNOFF PASS adj_resolver_1g25: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Their figures are those of the release: setup +11.0 and +48.5 ps, hold
  +10.1 and +6.5 ps, and coverage 99.7% of lines and of branches. The
  default mutant draw gave 27 of 30 and 17 of 20 control on each level,
  with the same survivors (7, 10, 13; control 103, 105, 108). Both bench
  runs printed the new lines (``hclk_reset: CTRL read at E1 and at E2 of a
  long hrst_n reset``, and ``last_err: address phase at hclk edge 5 after
  the fall: LAST_ERR 00000000``).

What was not run
----------------

This rebuild ran no protocol models, no SEC-DED unit bench and no seed-13
mutant draw. The bench's bad inputs ran on the bench after the release
(above). RR-3 (a CTRL write whose data phase ends at E1 of an hrst_n reset)
has no bench run, and neither has the ERROR answer up to about 16 ns after a
core reset rises (RR-4). The other open items of the README stand as they
were.
