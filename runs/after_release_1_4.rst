After release 1.4
=================

This record covers the rebuild of every level on a replaced machine. It was
made from commit 328c812, which is release 1.4 (961fa73) with bench
bookkeeping and records after it and no change to the RTL, constraints or
layout steps. The run started from an empty build folder.

CI
--

A clean clone of 328c812 ran ``bash .ci/run`` with an empty HOME. All 41
steps passed, with 0 failed, in 497 s (``real 8m17s``), while the rebuild
below ran beside it.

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

What was not run
----------------

This rebuild ran no protocol models, no SEC-DED unit bench, no bad inputs of
the bench and no seed-13 mutant draw. The open items of the README stand as
they were.
