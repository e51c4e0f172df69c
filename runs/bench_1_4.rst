Benches for reset-domain crossings
==================================

In releases 1.0 to 1.3 each domain took its synchronous reset straight from
the asynchronously cleared second flop of its reset synchronizer. A reset
port that falls within the setup window of an edge therefore reaches the
data and enable inputs of flops that it does not clear, and each of their
bits can take its old or its new value at that edge. At a push edge of the
fill FIFO this splits the word while its Gray pointer publishes it (design
review RC-1). Release 1.4 (``adj_resolver_eco2`` and the 1.25 GHz grade)
passes each domain's reset through a second two-flop synchronizer,
``u_assert``, so that the logic takes it just after a local edge (*Reset
edges from release 1.4* in the interface). The FIFO unit bench and the
top-level bench now model a reset that falls in a setup window.

FIFO unit bench
---------------

Resets in a setup window
~~~~~~~~~~~~~~~~~~~~~~~~

Two new cases drop one side's reset port 5 to 30 ps before an edge of its
own clock. At that edge every flop of the side whose next state depends on
the falling reset takes, bit by bit and drawn from the seed, the value it
would have had without the reset or the one it takes with it. The bench
works out the first from the side's push, pop and clear just before the
fall and deposits it 1 ps after the edge.

========================  ====================================================  ================================================
Design                    Flops split by a write reset                          Flops split by a read reset
========================  ====================================================  ================================================
release 1.1               the word being written, ``wr_bin_q``, ``wr_gray_q``,  ``rd_bin_q``, ``rd_gray_q``, ``rd_stop_q``,
                          ``wr_stop_q``, ``wr_done_q``, ``wr_armed_q``, both    ``rd_done_q``, ``rd_armed_q``, both stages of
                          stages of ``u_sync_rd_reset``                         ``u_sync_wr_reset``
release 1.3 grade         the word, ``wr_bin_q``, ``wr_gray_q``, the write      ``rd_bin_q``, ``rd_gray_q``, the read view's
                          view's ``count_q`` and ``far_held_q``, both stages    ``count_q`` and ``far_held_q``, both stages of
                          of its far-view synchronizer and of                   its far-view synchronizer and of
                          ``u_sync_rd_ptr``                                     ``u_sync_wr_ptr``
release 1.4, both grades  the first stage of ``u_rsync_wr.u_assert``            the first stage of ``u_rsync_rd.u_assert``
========================  ====================================================  ================================================

Case 6 takes 300 resets at push, pop or clear edges of the side, with the
lead stepped 5, 10, 15, 20, 25 and 30 ps. A clear trial first resets either
side and then waits for an edge at which the side clears. Case 7 is design
review RC-1: mem_rst_n falls 10 ps before a push edge of the fill FIFO, every
other bit of the word takes the new data and both pointers advance. Each
case fails unless at least half of its resets met such an edge; every run
met all of them.

The own reset in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit bench's rule that no word moves at an edge of the own reset counts
from release 1.4 from the assertion synchronizer. These are its hunks in
``tests/units/async_fifo_tb.sv``:

=========================================  ================================================================
Hunk                                       Change and reason
=========================================  ================================================================
after "ready and valid must fall with      A checker per side, built for release 1.4 only. The logic now
the own reset"                             takes the reset at the third edge after the port falls (the
                                           fourth when the first stage of ``u_assert`` resolves the fall
                                           late) and leaves it two edges after the release synchronizer,
                                           so the edges before the third move words. The combinational
                                           check above it stays, since ready and valid still fall with
                                           the domain's reset
``own_reset_edges``, at the end            At every own edge the side's reset must equal the release
                                           synchronizer's second flop of two edges before, or three where
                                           the first stage held its value, so a stop or a release one edge
                                           early or late fails; no word may move while it holds. The first
                                           stage may hold only at an edge that a window case drew; held
                                           anywhere else, it fails. A word split at any edge fails the
                                           existing check bits and order checks
the skewed synchronizer model              ``u_assert`` takes no random skew. Its input is the local reset
                                           flop, not a crossing wire, and a skew would carry a release
                                           pulse shorter than a cycle into the next edge, which no flop
                                           does. The window cases draw its first stage instead
=========================================  ================================================================

A copy of release 1.4's reset synchronizer that gives the logic the old
asynchronous form failed the checker at once (164 errors in 20 trials of
case 1), so the checker sees a stop one edge early.

Runs
~~~~

``tests/units/run.sh`` builds release 1.4 of the base grade (``1v4``, core at
889 ps) and the 1.25 GHz grade with it (``1g25v4``, 800 ps) beside release 1.1
and the release 1.3 grade, and runs the same 60 cases on each. Each level
uses its own ``reset_sync.v``, and the bench checks the new rule where the
synchronizer has ``u_assert``.

``UNIT_SELECT=fifo UNIT_BUILD=build/bench_rdc/units bash tests/units/run.sh``
ended ``229 passed, 11 failed`` with ``11 of the failures are listed above as
expected`` and exit code 0, in 6 to 8 minutes (two runs).

======================================  ======  =====  ======  ===========================================
Level                                   Core    Cases  Passed  Failed, each listed
======================================  ======  =====  ======  ===========================================
release 1.1 (``1v1``)                   889 ps  60     53      7: the three listed before, and
                                                               ``window_push_request``,
                                                               ``window_push_fill``,
                                                               ``late_window_push_fill``,
                                                               ``window_rc1_fill``
release 1.3 grade (``1g25``)            800 ps  60     56      4: the same four window cases
release 1.4 base grade (``1v4``)        889 ps  60     60      none
1.25 GHz grade of release 1.4           800 ps  60     60      none
(``1g25v4``)
======================================  ======  =====  ======  ===========================================

Every window case met an edge of its kind with each of its resets (300 of
300, 100 of 100 in case 7). On release 1.4 the first stage of ``u_assert``
resolved 136 to 176 of the 300 falls one edge late, and 48 and 58 of 100 in
case 7. The first errors of the failing cases::

    fifo_1v1_window_push_fill: 79476 ERROR garbage word 000026ffdd
    fifo_1v1_window_rc1_fill: 389388 ERROR word 215 lost, read 216 after 207
    fifo_1g25_window_push_request: 356500 ERROR garbage word 000090ff6b
    fifo_1g25_window_rc1_fill: 88400 ERROR word 9 read twice or out of order, after 32

Case 7 takes every other bit of the word, and a word's check bits and the
count bits they cover sit at the same parity, so its mixed words pass the
check bits and fail as words out of order or lost.

On release 1.1 and the release 1.3 grade every window case at a pop or a
clear edge passes, and every one at a push edge fails with a garbage word or
a word out of order, so they stand as listed misses beside release 1.1's
three. Both levels of release 1.4 pass every case. Without the split (every
bit as with the reset, or every bit as without it) case 7 passes on release
1.1 and the release 1.3 grade, so the failures come from the split alone.

Top-level bench
---------------

The reset runs (``core_reset``, ``mem_reset``, ``mem_reset_pairs`` and
``reset_triples``) now put reset falls in the setup window of an edge of
their domain, 5 to 30 ps before it: every core and memory reset that
``core_reset_assert`` and ``mem_reset_assert`` give in those runs, a fifth
pulse shape of ``mem_reset``, every fourth pair of ``mem_reset_pairs``, the
odd trials of the fill stop, and every other reset of ``reset_triples``.
Design review RC-3 kept the memory falls 50 ps off the edges because the
memory agent sampled the port high before an edge at which the outputs had
already fallen. The agents now drop a handshake at an edge where the port is
low, since every release gates those ports as the port falls, and the lead
of 20 ps is 21 ps, off the sample point.

The models of a late synchronizer and of the split FIFO flops stand in
``tb/reset_window_models.sv`` and are bound into every ``sync_2ff`` and
``async_fifo`` of the design. The sign-off does not build that file: its
design check failed the bench with ``bench/inside: 2 places where the bench
reaches inside the design: ... bind sync_2ff, ... bind async_fifo``, so the
binds left the bench. The bench still builds and runs with the file added
after its own (``tests/bench/bad_inputs.sh`` does so), in Verilator and in
the simulator alike. The models act in the reset runs only.

* A synchronizer's first stage holds a changed bit at its old value for one
  edge, with a chance of 50% (``+late_percent``). Only the bits of the latest
  change of its input can be late, and no change made at its own edge. The
  first stage of ``u_assert`` can be late only for a fall within 30 ps of its
  edge.
* Where a FIFO side's reset input falls within 30 ps before the side's edge,
  each bit of the word being written and of the binary and Gray pointers
  keeps its value with the reset or takes the one without it, with a chance
  of 50% (``+split_percent``). Flags and reset views are not split here; the
  unit bench covers them. In release 1.4 the FIFO's reset never falls in a
  window.
* The fill stop of ``mem_reset`` accepts data taken at the fourth core edge
  only after a late crossing of the memory reset into the core, as the
  interface gives it.

================  =========================================================================
Run               Resets in a window, FIFO sides split, late changes (reset assertions)
================  =========================================================================
release 1.1       core_reset 4, 10, 3,431; mem_reset 11, 20, 1,765; mem_reset_pairs 12, 22,
                  3,398; reset_triples 87, 160, 5,846; all pass
release 1.4 base  core_reset 4, 0, 2,511 (4); mem_reset 13, 0, 1,318 (3); mem_reset_pairs 12,
                  0, 2,566 (4); reset_triples 87, 0, 3,946 (47)
1.25 GHz grade    mem_reset_pairs 12, 0, 2,515 (4); reset_triples 87, 0, 3,836 (50)
================  =========================================================================

The simulator gave the same counts and verdicts as Verilator for the four
runs on release 1.1 and on both levels of release 1.4. Release 1.1 passes
with the models, so no window fall of the whole bench met a push edge of the
fill FIFO at which a split word was then read; only the unit bench's RC-1
case makes that happen.

Sign-off bench check
~~~~~~~~~~~~~~~~~~~~

Each run is ``make eco-src eco2-src grade-src``, then ``signoff run CONFIG
--only lock,design,bench -j 4 --out build/bench_rdc2/NAME``, one at a time.
Processor time is the sum of the runs' time, against the 40 s that the bench
may take. It varies by about a fifth with the load of the machine.

=========================  ===============  =====================================  ================  ==========  ==========
Level                      Output           Before the release 1.4 edges           After             Processor   Processor
                                            (``build/bench_rdc/NAME``)                               before      after
=========================  ===============  =====================================  ================  ==========  ==========
release 1.0                ``bench_rel10``  OPEN, 16 of 18: ``hclk_inval`` and     the same          21.7 s      22.1 s
                                            ``mem_reset_pairs``, as listed
release 1.1                ``bench_rel11``  PASS, 18 of 18                         PASS, 18 of 18    24.3 s      27.0 s
release 1.4 base grade     ``bench_eco2``   FAIL, 14 of 18                         PASS, 18 of 18    28.3 s      31.0 s
1.25 GHz grade             ``bench_grade``  FAIL, 14 of 18                         PASS, 18 of 18    23.7 s      31.6 s
=========================  ===============  =====================================  ================  ==========  ==========

Before the change both levels of release 1.4 failed the same four runs with
the same first messages (``eco2_before``, ``grade_before``):

======================================  =================================================================
Run and first message                   Cause
======================================  =================================================================
``hclk_reset,hclk_inval``: write in     The register file takes hrst_n at E3 and is in reset until the
the first cycle after the hclk reset    fourth hclk edge after the release from release 1.4; the bench
answered ERROR                          expects two release cycles
``mem_reset``: fill ready at core       From release 1.4 the third-edge rule counts from the memory
edge 4 of the memory reset was          domain's E2, which the bench does not know
delivered
``core_reset`` and                      The bench derives the test-mode sweep from the functional release
``regs,test_mode,last_err``:            minus two release edges; the bypass takes away four from release
controller A count ended before its     1.4 (fib_ready after 257 captures, expected 258)
last pulse
======================================  =================================================================

The first messages hid three more checks on the old edges. Once the first
check of each run held the new edge, the short hrst_n pulses of
``hclk_reset`` answered ERROR and OKAY at the release 1.1 edges, the LAST_ERR
read in the first cycle after hrst_n in ``last_err`` answered ERROR, and
``mem_reset`` failed with ``the memory reset never met the first cycle of the
fill FIFO stop``, because counted from E2 no trial took its data later than
the third core edge.

Reset edges of release 1.4 in the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench learns the release from a define, not from the design.
``eco/reset_domains.patch`` has a new first hunk that adds the bench define
to ``design.json`` (``"defines": ["RESET_EDGES_1_4"]``, after
``"timescale"``), and its RTL hunks are unchanged byte for byte. So the
builds of release 1.4 and of the 1.25 GHz grade carry it
(``build/eco2/design.json``, ``build/grade/design.json``) and that of release
1.1 does not. The sign-off passes it to Verilator as ``-DRESET_EDGES_1_4``.

Without the define every check holds the release 1.1 edge as before, and
the four runs on release 1.1 print the same lines as before this change
apart from one progress line. With it, ``RELEASE_EDGES`` is 4 in place of 2
and the checks below hold the edges of *Reset edges from release 1.4* in
the interface, each on both sides of the edge. The hunks, in
``tb/adj_resolver_tb.sv`` unless named:

=========================================  ================================================================
Hunk                                       Change and reason
=========================================  ================================================================
parameters, after ``SWEEP_CYCLES``         ``RELEASE_EDGES``, the release edges of each reset synchronizer:
                                           2, or 4 with the define
``hclk_pulse_transfer``                    With the define a transfer at hclk edge k after the rise of a
                                           short hrst_n pulse answers ERROR only when it is at E3 or later
                                           (the edges while hrst_n was low plus k reach 3) and k is at most
                                           4. A read at E1 or E2 returns CTRL as it was (2), and a write
                                           there ends OKAY but CTRL is 3 once the reset has come. CTRL is
                                           read back ``RELEASE_EDGES - 2`` cycles later, after the longer
                                           release. Without the define ERROR stays at edges 1 and 2
``hclk_reset_pulses``                      The writes run through edges 1 to ``RELEASE_EDGES + 1``, so the
                                           last release edge and the first edge after it are both tried,
                                           and the second read moves to edge ``RELEASE_EDGES + 1``
``mem_reset_fill_stop``, the fall          With the define the fall comes 1.5 memory periods earlier, the
                                           mean wait for the memory domain's E2, so that trials still
                                           reach the fourth core edge from which data is flushed. The core
                                           and memory edge times at the fall are kept
``mem_reset_fill_stop``, before the        With the define the late resolutions of this fall are taken
release                                    20 ns after it, before the release and the view's later change
                                           can add others: ``u_rsync_mem.u_assert`` holding the fall, and
                                           ``u_rsync_core_view.u_sync_far``, the memory view's crossing
                                           into the core (release 1.4 has no FIFO reset synchronizers)
``mem_reset_fill_stop``, the check         With the define the edges count from the first core edge after
                                           the memory domain's E2, or after its E3 where ``u_assert`` held
                                           the fall. A core edge at the same instant as that edge is not
                                           after it, since the memory view rises just after it. The rule
                                           is the same as before: data taken by the third edge is
                                           delivered, later data is flushed, and the fourth edge may
                                           deliver after a late crossing
``test_hclk_reset``                        The transfer at the last release edge (2, or 4 with the define)
                                           must answer ERROR and the write one edge later OKAY
``capture_sweep``, ``test_test_mode``      The test-mode sweep is the functional release minus
                                           ``RELEASE_EDGES``, since the bypass skips every stage of the
                                           synchronizer
``test_last_err``, in ``eco/bench.patch``  The LAST_ERR read after hrst_n comes at the first edge after the
                                           release, ``RELEASE_EDGES`` hclk cycles after the rise
=========================================  ================================================================

``eco/bench.patch`` changes only in that line; its other hunks have new
line numbers and the same body. ``make eco2-src grade-src eco-src`` patched
42 files without an offset or fuzz.

=============================================  ==================  ==================  ==================
Figure in the sign-off runs                    release 1.1         release 1.4 base    1.25 GHz grade
=============================================  ==================  ==================  ==================
fib_ready after the functional release         258 core edges      260                 260
test-mode sweep, one and two pulses            256 and 128         256 and 128         256 and 128
                                               captures
fill stop trials delivered (edge 2 or 3) and   6 and 10            4 and 12            10 and 6
flushed (edge 4 to 6)
trials with the data ready at edge 4           5                   7                   6
hrst_n release, ERROR and then OKAY            edges 2 and 3       edges 4 and 5       edges 4 and 5
=============================================  ==================  ==================  ==================

A build with ``tb/reset_window_models.sv`` added and the define passed
``core_reset``, ``mem_reset``, ``hclk_reset,hclk_inval``,
``regs,test_mode,last_err``, ``mem_reset_pairs`` and ``reset_triples`` on both
levels of release 1.4. In ``mem_reset`` the assertion stage held the fall in
3 of 16 trials on each level, and those counted from E3. On the base grade
one trial delivered data taken at the fourth edge after a late crossing,
and one on time flushed it.

Mutants
-------

Each draw is ``signoff run CONFIG --only mutants -j 4`` with ``--out
build/bench_rdc2/NAME`` (release 1.1 in ``build/bench_rdc``), and ``--seed
13`` for the second.

================  =======  =====================  ================  ===============  ================================  =====
Level             Draw     Output                 All modules       Control logic    Survivors                         Time
================  =======  =====================  ================  ===============  ================================  =====
release 1.1       default  ``mut_rel11_default``  28 of 30 (93.3%)  18 of 20 (90%)   8, 12; control 93, 106            437 s
release 1.1       13       ``mut_rel11_s13``      28 of 30 (93.3%)  20 of 20 (100%)  13, 31                            366 s
release 1.4 base  default  ``mut_eco2_default``   27 of 30 (90%)    17 of 20 (85%)   7, 10, 13; control 103, 105, 108  444 s
release 1.4 base  13       ``mut_eco2_s13``       29 of 30 (96.7%)  20 of 20 (100%)  14                                366 s
1.25 GHz grade    default  ``mut_grade_default``  27 of 30 (90%)    17 of 20 (85%)   7, 10, 13; control 103, 105, 108  394 s
1.25 GHz grade    13       ``mut_grade_s13``      29 of 30 (96.7%)  20 of 20 (100%)  14                                354 s
================  =======  =====================  ================  ===============  ================================  =====

Every draw passes its bars (26 of 30 and 14 of 20). Before the change the
check refused to draw on both levels of release 1.4, because a run failed
with no mutant on::

    error run: with no mutant on, run test=core_reset of adj_resolver_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL, after: [38964.830 ns] BENCH ERROR test mode: controller A count
    ended before its last pulse

The survivors of release 1.1 are those of release 1.3, for the reasons
given in *Bench for release 1.3*, "Mutants": CORR_HI reading UNCORR_HI
(``ahb_regs.v:290``), the context memory written half a cycle early and the
ROB read enable held high (``sram_2p.v:17``), the fill FIFO's view of the
memory side's stop held high (``sync_2ff.v:15``), the bank's CACHE_EN gate
(``cache_bank.v:117``) and the request FIFO's write ready ignoring its reset
and stop (``async_fifo.v:151``). None is a gap that a test can close.

Both levels of release 1.4 leave the same survivors. They are those of the
release 1.3 grade (*Release 1.3*, "Mutants"), and none is a gap that a test
can close:

==============================================  ============================================================
Survivor                                        Why it survives
==============================================  ============================================================
default 7, ``ahb_regs.v:290``, the case match   A count past 2^32, so that the two high words differ; out
of CORR_HI stuck at 0, so that it reads         of reach of any run
UNCORR_HI
default 10, ``reset_view.v:48``, the core       The settled counts of the reset views, release 1.3's 10 and
view's settled count stuck at 1, and control    105 at line 46, moved two lines by the comment that
105, the same line, the memory view's           ``eco/reset_domains.patch`` adds above them. Out of reach at
settled count inverted                          these clocks (below)
default 13, ``sram_2p.v:17``, the context       A walk that reads the row an append writes at the same
memory's write clock inverted, so that it is    edge, which the PMT never makes
written half a cycle early
control 103, ``cache_bank.v:117``, CACHE_EN     CACHE_EN falling between the take of a fill and its row
stuck at 1 in the bank's row write              write, where the interface allows either outcome
control 108, ``axi_rd_master.v:70``,            None at the ports: the drain starts one edge later, and a
``far_reset_q`` inverted in ``drain_start``     request taken in that edge is counted and dropped with the
                                                others (release 1.3's 109, the same line)
seed 13, 14, ``sram_2p.v:17``, the ROB's read   The word is used only after a read that has the enable high
enable held high                                anyway
==============================================  ============================================================

The grade's settled-count mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's default draw of release 1.3 left two mutants of ``reset_view.v``
line 46, the settled count stuck at 1 (core view) and inverted (memory
view). The default draw of release 1.4 on both levels leaves the same two,
numbers 10 and 105 at ``reset_view.v:48``
(``assign settled = rst_n_s && count_q >= SETTLE_COUNT;``). No model of the
bench can reach them in the sign-off: the mutant runs simulate a flat
netlist that Yosys writes without attributes, whose registers have generated
names, so no ``sync_2ff`` stands there to bind into. Copies of the grade
with either mutation also passed ``mem_reset_pairs`` and ``reset_triples``
with the models, the core one at 50% and at 100% and with 80 more core
pulses of 100 ps in setup windows. In release 1.4 they are out of reach at
these clocks. A view rises just after a local edge, so a side cleared at its
release clears at least three own edges after its view rose, or two where
its own ``u_assert`` held the fall. The far side stops taking words at the
edge after it sees the view through two flops (three when late), one edge
before its FIFO side holds, and it needs two edges more to see a pointer
change. At 800 ps against 1.000 ns that order never turns, and a probe of
the request FIFO showed no pop while the far side was not yet held.

Bad input
---------

The mutants above have no effect that a late synchronizer shows at the
ports, so the bad input is a reconvergent crossing instead:
``tests/cases/fifo_far_reset_own_sync.sed`` gives the units beside each FIFO
side their own synchronizer of the far reset, apart from the FIFO's. With
plain synchronizers both copies take a reset at the same edge. When one
resolves late, the memory side's drain and the request FIFO's stop disagree
by an edge, and a request from before the core reset is issued again.

``BENCH_BAD_BUILD=build/bench_rdc/bench_bad bash tests/bench/bad_inputs.sh``
builds every case with the models and ended ``every bad input caught`` in
12 minutes; the eight earlier cases are caught as before. The new case, in
``core_reset``::

    case fifo_far_reset_own_sync: tests/cases/fifo_far_reset_own_sync.sed on rtl/async_fifo.v
      run core_reset at 0.889 ns: BENCH FAIL, 19 errors
      caught: reused while outstanding
      caught: from before the core reset is outstanding

Its first error is ``[ 5323.500 ns] BENCH ERROR ARID 0 reused while
outstanding``. The same build fails ``core_reset`` at 0.800 ns too (19
errors), and passes it with ``+late_percent=0``, where every synchronizer
resolves on time and only the FIFO flops are split.

The checks that hold the release 1.4 edges have a bad input of their own,
the case ``edges_1_1_under_1_4``: release 1.1, whose resets reach the logic
at the old edges, built unchanged with ``-DRESET_EDGES_1_4``. A case may now
give bench defines in a sixth field, and a case with defines and no sed
script builds release 1.1 as it is. Every check that changed fails on it
except the LAST_ERR read after hrst_n, which only moves later::

    case edges_1_1_under_1_4: release 1.1 with -DRESET_EDGES_1_4
      run core_reset at 0.889 ns: BENCH FAIL, 4 errors
      run mem_reset at 0.889 ns: BENCH FAIL, 3 errors
      run hclk_reset at 0.889 ns: BENCH FAIL, 25 errors
      run test_mode at 0.889 ns: BENCH FAIL, 4 errors
      caught: fib_ready after 256 captures with test_core_pulses 0, expected 254
      caught: fill ready at core edge 3 of the memory reset: flushed and read again
      caught: transfer at the last release edge answered OKAY
      caught: write of CTRL at hclk edge 1 after a 1.0 ns hrst_n pulse answered ERROR
      caught: test mode: fib_ready after 256 captures, expected 254

``BENCH_BAD_BUILD=build/bench_rdc2/bench_bad bash tests/bench/bad_inputs.sh``
ran once at the end of this change and ended ``every bad input caught``,
ten cases in 14 minutes.

What failed or was not run
--------------------------

* The release 1.4 mutant draws ran on the bench before its last hunk,
  which takes the late resolutions of the fill stop 20 ns after the fall.
  Without the models nothing resolves late, so the sign-off's runs are the
  same. The bench checks above ran on the final bench.
* The release 1.1 draws ran on the bench before the count of late reset
  assertions was added to a printed line, and before the release 1.4 edges,
  which change nothing without the define.
* Two checks still hold the release 1.1 edge with the define, and pass on
  release 1.4 as a looser bound: the port checks of every run take fib_ready,
  rw_valid, axi_arvalid and axi_rready as closed for two edges after the
  release (``core_edges_out``, ``mem_edges_out``), where release 1.4 opens
  them at the fourth, and the LAST_ERR read after a core reset comes two
  core edges after the release. No test reads a register at E1 or E2 of
  hrst_n with a long reset. The HIT_LO read that waits through a short
  hrst_n pulse expects ERROR, which release 1.4 gives only because the
  read's snapshot has not completed by E3.
  After the release, the bench holds the release 1.4 edges in both checks
  and reads CTRL at E1 and E2 of a long hrst_n reset
  (``after_release_1_4.rst``).
* The sign-off runs the top-level bench without the models, in its bench
  check and in its gate-level, coverage and mutant runs. They run only where
  a build adds ``tb/reset_window_models.sv``.
* The whole bench's window falls split only the FIFO words and pointers; the
  flags of release 1.1 and every flop of the other units that a reset in a
  window reaches (about 3,000 in release 1.1) are left to the unit bench and
  the reset-crossing check.
* With the first stage of ``u_assert`` allowed to hold any fall, not only one
  in a setup window, a 300 ps core pulse let fib_ready and rw_valid open at
  the third edge while the logic took the reset at the fourth, so a result
  left after the reset. In silicon that needs a pulse that falls in the
  setup window of E1 and rises before E1, shorter than the window, which the
  interface's table of cases outside the protocols still gives the full
  effect of a reset. The model now holds only falls within 30 ps of the
  edge, and no run gives such a pulse.
* Release 1.1 with both FIFO sides never disarmed passed every reset run,
  with the models and without, so the whole bench does not reach the armed
  flags.
* The FIFO unit bench grew from 101 runs to 240, and from about 2.5 minutes
  to 6 to 8.
* Gate-level simulation and coverage of the new bench were not run.
