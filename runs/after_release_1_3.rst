After release 1.3
=================

Three changes follow release 1.3 (ca18531) on the main line, none of them in
the RTL, the flow's layout steps or the constraints: a bench test for the
grade's last seed-13 survivor without one (18bdc2e), CI in two chains
(77b98d4), and the grade's sign-off target building release 1.1's routed
layout (a2d1e93). This record gives their runs.

Tag bits through every PMT entry
--------------------------------

At release 1.3 the grade's seed-13 draw of mutants still had a survivor
without a test: survivor 31, bit 18 of ``index_q[i]`` stuck at 0 in
the PMT's fill index (``pmt.v:223``). The mutation sits in one of the 48
AND terms of the loop that selects the index of the entry being filled, so
it changes the tag that one PMT entry installs. The bench's fresh indices
all have tags from 10'h200 upward, where bit 18 (tag bit 8) is 0, so no run
filled such an index through that entry and then looked it up again.

The test
~~~~~~~~

The run ``coalesce`` ends with two new parts, in rows from FRESH_ROWS on,
which no fresh index uses:

* ``tag_every_entry``: 48 held misses whose tags are all ones, one in each
  PMT entry (the bench checks that index k is read with ARID k), are
  released and looked up again, and each must hit; then the same with tags
  of all zeros. A stuck bit of any entry's fill index, in either direction,
  installs the line under another tag, and its second lookup reads again.
* ``tag_bit_pairs``: for each of the ten tag bits and the tags 10'h2AA and
  10'h155, an index is filled, then the index that differs from it only in
  that bit; each must miss before its own fill and hit after it, as the
  reference model predicts, and the second must return its own data. A fill
  installed with that bit wrong makes the second index hit with the first
  one's adjacency.

Both add to the run's hit and miss counts, which the bench compares with the
statistics counters. ``coalesce`` now serves 1,066 lookups with 409 memory
reads (874 and 313 before) and takes about 3 s of simulation.

Runs
~~~~

All on this machine, from the sources of commit 18bdc2e and later (the bench
did not change after it).

================================================  ===================================  =======================================
Run                                               Command (output in build/)           Result
================================================  ===================================  =======================================
coalesce on the grade at 0.800 ns and on          the bench built with Verilator       BENCH PASS, 0 errors, both
release 1.1 at 0.889 ns                           from ``build/grade/src`` and
                                                  ``build/eco/src``
bad input ``pmt_fill_index_bit18.sed`` (bit 18    ``bash tests/bench/bad_inputs.sh``   BENCH FAIL at 0.889 and 0.800 ns, 85
of the fill index held at 0 in every entry), on                                        errors each; every expected line seen
release 1.1's sources                                                                  (entry 0 and entry 47 read twice, the
                                                                                       bit-8 pair's wrong adjacency); all 8
                                                                                       bad inputs caught
grade, seed 13                                    ``signoff run                        29 of 30 (96.7%), 20 of 20 control;
                                                  signoff/adj_resolver_1g25.toml       survivor 31 caught by test=coalesce;
                                                  --only mutants --seed 13 -j 4``,     survivor 14 stays
                                                  ``mut_grade_s13``
grade, default draw                               ``make grade-signoff``,              27 of 30, 17 of 20 control, the
                                                  ``signoff/grade``                    survivors of release 1.3 (7, 10, 13;
                                                                                       control 103, 105, 109)
release 1.1, seed 13                              ``signoff run                        28 of 30, 20 of 20 control; survivors
                                                  signoff/adj_resolver_eco.toml        13 and 31, as in release 1.3
                                                  --only mutants --seed 13 -j 4``,
                                                  ``mut_rel11_s13``
release 1.1, default draw                         the same without ``--seed``,         28 of 30, 18 of 20 control; survivors
                                                  ``mut_rel11_default``                8, 12; control 93, 106, as in release
                                                                                       1.3
================================================  ===================================  =======================================

Before the test, the same seed-13 run on the grade gave 28 of 30 with
survivors 14 and 31, as the release record says. The first version of the
test filled the pairs through PMT entry 0 alone; it caught the bad input,
which holds the bit in every entry, but not survivor 31, which holds it in
one entry only, and so the test was widened to every entry.

The grade's whole sign-off on this bench
----------------------------------------

``make grade-signoff`` rebuilt the grade from an empty build folder on a
replaced machine (sources of commit 18bdc2e) and ran its whole sign-off. Its
figures equal those of run G10 in the release record: setup slack +40.5 ps
(0.040459 ns), hold slack +10.4 ps (0.010386 ns), 25,450 synthesized cells,
4,607.3 um2 of cells, 372,450 um of wire, 114.12 mW. The DEF's SHA-256
begins 6e581e015941f0e1, the GDS's 8e7276b43545f645 and the synthesized
netlist's 77f08e4e402bc944. Bench (12 runs), coverage (99.7% of lines, 714
of 716, and of branches, 317 of 318), mutants and gate simulation passed
with the new test, and 29 checks passed in all.

The run ended SIGNOFF FAIL on one check, ``frozen``, which found no routed
layout of release 1.1 to compare with: ``make grade-signoff`` did not build
it, and the release checkout had built it only because ``make signoff`` runs
release 1.1 first. Commit a2d1e93 makes the target build it.

With release 1.1's layout then built (``make place placed-def``, ``make cts
route final``, ``make eco``), ``make grade-signoff`` at a2d1e93 ended
SIGNOFF PASS with 30 checks passed (antenna, rebuilt, levels and faults not
applicable), with the same figures as above, and every own check passed:
clock reports in every mode at SS and FF (core skew 35.2 ps at SS and 27.5
ps at FF, mem 14.7 and 16.2 ps, insertion at most 350 ps), scan (24 chains,
5,849 flops, all shifting in simulation), the floorplan check with its one
listed miss (50.9% routed against the 54% start), four-state reset and
``xprop-minimum``, controller pulses on the netlist at a 0.800 ns PLL, SLVT
0 of 30,897 cells (LVT 12.4%) and the distinct-miss rate of 114 M/s. This
run was not made with ``--release``; the release verdict stays that of the
release checkout of ca18531.

CI in two chains
----------------

CI on a clean clone of d81d146 (the last commit of release 1.3's records),
with an empty HOME on this machine, ended 32 passed, 0 failed in 1,399 s,
above the 20 minutes aimed at. Its grade steps (sources, lock, design and
bench at 0.800 ns, synthesis and placement with their equivalence, early
sign-off, floorplan and scan checks, 390 s together) and the FIFO unit bench
(203 s) share no file with the base releases' steps: the grade has its own
sources, netlists, layout, equivalence folders and sign-off outputs, and the
unit bench its own folder. Commit 77b98d4 runs them as a second chain in the
background. The join prints the second chain's log after the first chain's
steps, adds its counts, and counts a chain that ended without writing them
as a failure.

A copy of the script with every tool replaced by a stub showed the join:
32 passed with every stub passing, 31 passed and 1 failed (``grade scan
check``) with that step's stub failing, and the failure "second chain: ended
without its counts" when the chain exited before writing them.

A clean clone of a2d1e93 with an empty HOME then ended 32 passed, 0 failed
in 878 s; the second chain had ended before the first (joined 0 s after it).
A clean clone of 24887d0 ended 32 passed, 0 failed in 612 s. Every step,
single-threaded ones such as synthesis among them, took about a third
longer in the run of a2d1e93, so the machine's speed, not the change,
makes the difference between the two.
What CI leaves out is unchanged: routing, the whole sign-off, the grade's
coverage and mutants, the SEC-DED unit bench, the protocol models and the
bench's bad inputs.

Release 1.1 on this bench
-------------------------

``make eco-signoff`` at a2d1e93, on release 1.1 rebuilt from an empty build
folder on the same machine, ended SIGNOFF PASS with 30 checks passed (the
frozen table check and every own check passing too), with the figures of
release 1.1's record: setup slack +62.5 ps (0.062512 ns), hold slack +9.0 ps
(0.008954 ns), 24,815 synthesized cells, 107.48 mW. Its bench, coverage,
mutants and gate simulation ran with the new test. Not a ``--release`` run.
Release 1.0's whole sign-off was not run again at these commits.
