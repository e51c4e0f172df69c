Bench for release 1.3
=====================

The bench of release 1.2 timed its test-mode stimuli in nanoseconds. Its
capture held back by scan_en raised scan_en 3.1 ns after it fell, which at an
889 ps PLL is 3.5 cycles, inside the 3 to 5 PLL cycles in which *Clock
controllers*, "Capture pulses", lets a pulse come. The case passed only
because the controllers take four edges, and at the grade's 800 ps PLL the
pulse came at 2.99 ns and was taken (design review GR-5 and RS-1). This
revision sets every such window in PLL cycles of the controller under test,
with a case on each side of it, and adds the tests that waited for the bench
lock and a run of resets in a row (design review RS-2).

Windows in PLL cycles
---------------------

The reference model now holds the capture rule: the pulses come 3 to 5 PLL
cycles after scan_en falls, back to back, and a pulse whose edge comes while
scan_en is high again does not reach its domain. ``capture_pulses`` gives the
pulses of a window, or no answer when the window lies within half a cycle of
that span, and ``pulses_after_dip`` gives those of a capture after a test_mode
dip. The bench asks the model for every window and fails on a window that the
model leaves open.

=========================  ===============================  =====================================
Window                     Before                           Now
=========================  ===============================  =====================================
scan_en low, held back     3.1 ns, 100 ps after a memory    2.5 cycles of the controller under
                           edge within 111 ps of a core     test, from 0.2, 0.45 or 0.8 of a
                           edge                             cycle after its edge
scan_en low, taken         (no case)                        6.5 cycles, 7.5 with two pulses
test_mode dip              300 ps, from 50 ps after the     0.35 cycles of the faster PLL clock,
                           same aligned edges, early in a   in a stretch with no edge of either
                           low phase of hclk                PLL clock and hclk low
capture after the dip      50 ps later                      0.1 cycles later (held back), or
                                                            after 10 cycles with scan_en high
                                                            (taken)
capture, scan_en low       20 ns                            20 cycles of the slower PLL clock
capture, scan_en high      10 ns                            10 cycles of the slower PLL clock
around test_mode changes   25 ns                            25 cycles of the slower PLL clock
=========================  ===============================  =====================================

The last three keep their values at every period that the bench runs, since
mem_clk is the slower clock there. The window cases now come where a single
pulse decides a count, one pulse before its end: fib_ready at the end of the
tag sweep for controller A, axi_rready at the end of the memory side's wait
after a beat for controller B. Each case is judged on its own: the three
held-back captures and the capture at once after a dip must leave the count
open, and the last case, a short taken capture or a capture after a dip and
scan_en high, must end it. A count that a failing case ended leaves its later
cases unjudged and says so. The counts themselves are checked as before.

================================  ==========  ================================================
Count                             Run         Cases
================================  ==========  ================================================
tag sweep in test mode            test_mode   A: held back from 0.2, 0.45, 0.8; dip; dip taken
sweep after a one-pulse reset     test_mode   A: held back from 0.45, 0.8, 0.2; dip; taken 0.2
capture lookups (four)            test_mode   B: held back with each phase first; dip; taken
                                              0.45 and 0.8, two pulses at 0.2, dip taken
tag sweeps, one and two pulses    core_reset  A: held back; dip; taken 0.8, two pulses at 0.45
================================  ==========  ================================================

Three functional cases rested on the 889 ps period as well. The short core
resets of ``core_reset`` dropped core_rst_n for 300 ps from 500 ps after a
core edge, which at 800 ps ended on the next core edge, and the placement
that lets the memory side see the core in reset at one memory edge waited
for a memory edge within 111 ps after a core edge, which some periods never
give (0.750 ns, for one). The pulse now runs from 0.5625 to 0.9 of a core
cycle, the same 500 ps and 800 ps at 889 ps, and its edge is the first core
edge after which exactly one memory edge falls within the core's reset.
``last_err`` chose hclk edges by core phase on the ground that two hclk
cycles are nine core cycles. At 800 ps every hclk edge meets the core clock
at one phase and the run never ended, which the failing test_mode run had
hidden. It now takes half a core cycle of delay instead where no hclk edge
of the other phase comes within four.

Tests that waited for the lock
------------------------------

These answer the seed-13 survivors of *ROB capacity and mutants*, "Seed 13
on release 1.1", and the default draw's survivors.

===============================  ===============================================================
Survivor                         Test or reason
===============================  ===============================================================
``ingress_seq.v:193``            The mutant changes only ``core_ready``, which then rises at the
                                 first edge after a core reset, not the sweep. ``core_reset``
                                 reads STATUS from the first hclk cycle after the release until
                                 fib_ready rises, and ``reset_triples`` after every series;
                                 CORE_READY must read 0 in each read four hclk edges or more after
                                 the assertion. ``core_reset`` also changes memory behind eight
                                 installed lines during the reset and checks that each misses,
                                 is read once and returns the new data, as the model expects.
``async_fifo.v:151``, the        No test can show it. The write side takes a word while stopped
request FIFO's write ready       only at the first edge of a stop, from the request that the PMT
                                 offered before it saw the flush. For its own reset the memory
                                 side sees the core reset no later than the new pointer, because
                                 the reset asserts before that edge, and takes no request from
                                 the edge at which it starts its drain. For every other cause the
                                 memory side is already stopped, the clear that follows wipes the
                                 word, and the PMT issues the entry again since the flush cleared
                                 its issued flag. A copy with the mutation took 45 words while
                                 stopped or in reset in core_reset, mem_reset, mem_reset_pairs and
                                 reset_triples at 0.889 and 0.800 ns, and every log matched the
                                 unmutated one line for line.
``reset_sync.v:33`` of           ``enter_test_mode_in_reset`` now writes INVAL and reads HIT_LO
``u_rsync_core_h``               and STATUS on scan_clk captures with core_rst_n low, which must
                                 answer ERROR, ERROR and CORE_READY 0. It runs in test_mode and
                                 core_reset.
``sram_2p.v:17``, the ROB read   No port can show it. The output buffer loads the read word only
enable                           in the cycle after a read with the enable high, and the enable
                                 is high then in both designs; the other reads go unused.
``ahb_regs.v:290``, CORR_HI      Both high words stay 0 until a counter passes 2^32 counts, and
reading UNCORR_HI                neither the bus nor the bench can preset a counter.
``sram_2p.v:17``, the context    The memory is written half a cycle early with the same data.
memory's write clock inverted    Only a read of the row written at that edge could show it, and
                                 the walk reads the link at cur only when cur is not the tail,
                                 where appends write.
===============================  ===============================================================

Resets in a row
---------------

The new run ``reset_triples`` gives series of resets while both FIFOs hold
work, reads are outstanding and hits stream in: core, mem, core; mem, core,
mem; both at once three times; mem three times; and the four-reset series
core, mem, core, mem and mem, core, mem, core. The second reset steps
through the first one's flush in edges of its own clock (0 to 31), each later
one comes at a random point of the flush before it, and the pulses are
100 ps, 0.35 cycles or 2.5 cycles wide. Memory resets alone get 24 series,
the others 6. From the first core cycle after the last reset a new lookup is
offered, and in the first hclk cycle STATUS is read (after memory resets
alone, an INVAL of an installed line is written instead, which must be
answered OKAY and take effect). The outcome is that of *Adjacency resolver
specification*, "Resets of one domain": lookups in flight across a core
reset are lost and looked up again, each read once in the new core epoch
with the newest data; lookups across memory resets complete, each index read
at least once more per abandoned read and at most once more for each reset
at which its data may have waited in the block.

Results
-------

Each run is ``make eco-src`` or ``make grade-src``, then the sign-off's bench
check, ``signoff run CONFIG --only lock,design,bench -j 4 --out build/NAME``.

==================================  ======  =============================  ======  =========  ============================
Design                              Period  Output in build/               Runs    Simulated  Bench check
                                                                           passed  time
==================================  ======  =============================  ======  =========  ============================
release 1.1, bench of release 1.2   0.889   ``bench_rel11_before``         12      19.0 s     PASS
release 1.1                         0.889   ``bench_rel11_0889``           12      23.2 s     PASS, lock and design too
1.25 GHz grade, this branch's       0.800   ``bench_grade_g6_0800``        12      22.0 s     FAIL only on the pending row
``grade/`` (run G6)                                                                           of ``regs,test_mode,last_err``,
                                                                                              under which nothing fails
release 1.0                         0.889   ``bench_rel10_0889``           10      22.9 s     OPEN on its two listed misses
                                                                                              (hclk_inval, mem_reset_pairs)
==================================  ======  =============================  ======  =========  ============================

Simulated time is the sign-off's sum of the runs' processor time, against
the 40 s that the bench may take. It varies by about 20% with the load of
the machine: the unchanged workload run took 1.28 s in the first run and
1.68 s in the second. Release 1.0 runs the base bench, so its test_mode and
core_reset runs carry the new cases too, and reset_triples is a run of the
ECO's design file only. Coverage of release 1.1 is 99.7% of lines (729 of
731) and 99.7% of branches (330 of 331), and of the grade 99.7% (719 of 721)
and 99.7% (322 of 323), where the check fails only on its pending row
(``signoff run CONFIG --only coverage -j 4``, outputs ``cov_rel11`` and
``cov_grade_g6``).

At 0.800 ns each window case of the grade passed, and the sweep counts are
the ones of 0.889 ns (256 captures, 128 with two pulses)::

    test_mode: controller A at a 0.800 ns PLL, scan_en low 2.000 ns to hold back and 5.200 ns to take
    test_mode: controller A, scan_en low 2.50 cycles from 0.20 of a cycle, pulse held back
    test_mode: controller A, capture at once after a test_mode dip, pulse held back
    test_mode: controller A, capture after a test_mode dip and scan_en high, pulse taken
    test_mode: fib_ready after 256 captures

The probe ran the runs of release 1.1, as the bench check of
``bench_rel11_0889`` built them, at the two other periods (each run's command
with ``+period_ns=0.7`` and ``1.0``).

=======  ==========================  ===========================  ==========
Period   Controller A held back,     Controller B (1.000 ns)      Runs passed
         taken, taken with two       held back, taken, two
=======  ==========================  ===========================  ==========
0.700    1.750, 4.550, 5.250 ns      2.500, 6.500, 7.500 ns       12 of 12
0.800    2.000, 5.200, 6.000 ns      2.500, 6.500, 7.500 ns       12 of 12
0.889    2.223, 5.779, 6.668 ns      2.500, 6.500, 7.500 ns       12 of 12
1.000    2.500, 6.500, 7.500 ns      2.500, 6.500, 7.500 ns       12 of 12
=======  ==========================  ===========================  ==========

The 0.800 ns row is the grade's run, the others are release 1.1; the probe
is not a gate.

At 1.000 ns the core and memory edges coincide, so no core edge leaves a
memory edge clear of the end of the short core reset, and the bench takes the
first one with one memory edge inside and prints a note.

Bad inputs
----------

``tests/bench/bad_inputs.sh`` builds each case from ``make eco-src``, with one
file changed by a sed script in ``tests/cases``, runs the named runs and
exits 1 if any expected failure is missing. Its last run ended ``every bad
input caught`` (about 9 minutes, mostly builds).

================================  ================================  ======================  ======================================
Case in ``tests/cases``           Change                            Runs                    Caught
================================  ================================  ======================  ======================================
``occ_pulse_early.sed``           controller counts on scan_en      test_mode and           every held-back case of A and B, each
                                  without its synchronizer, pulse   core_reset at 0.889,    phase first in a one-pulse count; at
                                  1 to 2 cycles after the fall      test_mode at 0.800      0.800 too
``occ_pulse_late.sed``            four more synchronizer stages,    test_mode and           every taken case: A at 0.2, 0.8 and
                                  pulse 7 to 8 cycles after the     core_reset at 0.889     two pulses at 0.45; B at 0.45, 0.8
                                  fall                                                      and two pulses at 0.2
``occ_dip_no_clear.sed``          counter cleared at PLL edges      test_mode at 0.889      the capture at once after a dip, A
                                  only, so a dip between edges                              and B
                                  leaves it armed
``occ_dip_capture_lost.sed``      no pulse in the first capture     test_mode at 0.889      the capture after a dip and scan_en
                                  after test_mode was low                                   high, A and B
``bench_held_back_3ns.sed``       the bench's held-back window      test_mode at 0.800      the model's check of every held-back
                                  back at 3.1 ns                                            window (3.88 cycles of A, 3.10 of
                                                                                            B); A took the pulse at all three
                                                                                            phases
``seq_core_ready_early.sed``      seed-13 survivor 3                core_reset and          STATUS with CORE_READY high before
                                                                    reset_triples at 0.889  the tag sweep ended
``regs_core_reset_bypass_high``   seed-13 survivor 9, for           test_mode at 0.889      INVAL written with core_rst_n low
``.sed``                          ``u_rsync_core_h`` alone                                  answered OKAY
================================  ================================  ======================  ======================================

The early copy catches every held-back case, because the pulse comes 1 to 2
cycles after the fall. Counts of two pulses have two edges left at their
window cases, so a copy that let one pulse of two through would pass there;
the one-pulse counts cover every phase.

Mutants
-------

Both draws are ``signoff run signoff/adj_resolver_eco.toml --only mutants
-j 4``, with ``--seed 13`` for the second, on release 1.1.

========  ========================  ==================  ===============  ======================  =======
Draw      Output in build/          All modules         Control logic    Survivors               Time
========  ========================  ==================  ===============  ======================  =======
default   ``mut_rel11_default``     28 of 30 (93.3%),   18 of 20 (90%),  8, 12; control 93, 106  329 s
                                    was 28 of 30        was 18 of 20     as in the release
seed 13   ``mut_rel11_s13``         28 of 30 (93.3%),   20 of 20 (100%)  13, 31                  296 s
                                    was 26 of 30
========  ========================  ==================  ===============  ======================  =======

In seed 13 the new tests catch survivor 3 (in reset_triples, the first run
to fail) and survivor 9 (in regs,test_mode,last_err). The copies in
``tests/cases`` show the same: ``seq_core_ready_early.sed`` fails core_reset
and reset_triples, ``regs_core_reset_bypass_high.sed`` fails test_mode.

Every survivor, with the behaviour that a test would need:

===========================================  =============================================================
Survivor                                     Behaviour that a test needs
===========================================  =============================================================
default 8, ``ahb_regs.v:290``, CORR_HI       A CORR or UNCORR count past 2^32, so that the two high words
reading UNCORR_HI                            differ; out of reach of any run
default 12, ``sram_2p.v:17``, the context    A walk that reads the row an append writes at the same edge,
memory written half a cycle early            which the PMT never makes
control 93, ``sync_2ff.v:15``, the fill      A flush in which the core side clears its read pointer before
FIFO's view of the memory side's stop held   the memory side has stopped, with a word written in between
high                                         that must be delivered. Only data of reads that a core reset
                                             drops can be written then, and every flush still ends with
                                             both pointers cleared
control 106, ``cache_bank.v:117``, the       CACHE_EN falling between the take of a fill and its row
bank's CACHE_EN gate on a fill's row write   write. The interface gives CACHE_EN up to 4 core cycles to
                                             reach the core, so a fill installed within them may be kept
                                             or dropped, and the PMT already drops fills taken later
seed 13, survivor 13, ``sram_2p.v:17``, the  A read with the enable high in a cycle whose word is used;
ROB read enable held high                    the word is used only after a read that has it high anyway
seed 13, survivor 31, ``async_fifo.v:151``,  A word taken while stopped that the memory side then issues;
the request FIFO's write ready ignoring its  see *Tests that waited for the lock*
reset and stop
===========================================  =============================================================

Changes
-------

Hunks of ``git diff 35ed41f -- tb/ eco/bench.patch``:

===================================  ========================================================
Hunk                                 Change and reason
===================================  ========================================================
``eco/bench.patch`` -1,17 +1,23      The ECO's design file: hclk_reset and hclk_inval share a
                                     run and reset_triples is added, so that the sign-off
                                     still has 12 runs
-19,7 +25,7; -29,7 +35,7;            Line numbers of the patch's hunks, moved by the lines
-37,7 +43,7; -45,7 +51,7;            added to the model and the bench
-113,7 +119,7; -122,7 +128,7;
-130,7 +136,7; -514,7 +527,7
-203,14 +209,17; -228,12 +237,16     ``last_err_trial``: the hclk edge chosen by core phase,
                                     or half a core cycle of delay where no hclk edge of that
                                     phase comes, since at 800 ps the run never ended
-500,8 +513,8                        The patch's context, now the protocol times in cycles
``tb/adj_ref_model.sv``              ``capture_pulses`` and ``pulses_after_dip``, the capture
-10,6 +10,37                         rule that every window is checked against
``tb/adj_resolver_tb.sv``            Reads counted per core epoch, for the lookups that
-389,6 +389,17; -493,6 +504,8        reset_triples looks up again after a core reset
-1971,9 +1984,33; -2010,6 +2047,7;   STATUS read through the tag sweep in a process of its own
-2035,18 +2073,36                    (seed-13 survivor 3), and memory changed behind eight
                                     installed lines across the core reset
-2066,6 +2122,42; -2075,7 +2167,7;   Short core resets in core cycles, placed by the memory
-2088,8 +2180,8; -2098,7 +2190,7;    edges instead of a 111 ps alignment; a memory edge
-2190,17 +2282,17; -2282,9 +2374,12  counter for the dip
-2887,6 +2982,300                    The run reset_triples (design review RS-2)
-3113,10 +3502,43; -3128,9 +3550,9   Protocol times in cycles of the slower PLL clock, the
                                     window lengths and the phases of the fall
-3154,52 +3576,172                   The window cases and the dip in PLL cycles, replacing
                                     the aligned edges, the 3.1 ns capture and the 300 ps dip
-3208,18 +3750,82                    Mode times in cycles; INVAL, HIT_LO and STATUS on
                                     scan_clk with core_rst_n low in test mode (seed-13
                                     survivor 9)
-3228,9 +3834,9                      Mode times of leaving test mode in cycles
-3290,7 +3896,7; -3299,6 +3905,12    Window cases before the last pulse of the one-pulse
                                     reset's sweep
-3342,8 +3954,11; -3391,13 +4006,18  Controller B's window cases before the last pulse of the
                                     memory side's wait, where the held-back capture came
                                     right after the beat
-3449,12 +4069,9                     Window cases in the two sweeps of core_reset
-3498,21 +4115,13                    Window cases at the end of the test-mode sweep instead of
                                     at captures 100 and 200
-3521,10 +4130,14                    Four capture lookups, so that each phase comes first in a
                                     one-pulse count of controller B
-3640,6 +4253,12; -3707,6 +4326,7    The new run's process and name
-2516,6 +2611,19                     The memory reset trials with a fill waiting keep the
                                     reset's fall 0.05 ns off the memory edges and the
                                     memory agent's sample point, where the agent saw the
                                     port low before RREADY fell (design review RC-3)
===================================  ========================================================

The base bench keeps its 12 runs, and its design file is unchanged.

What failed or was not checked
------------------------------

* Gate simulation of the new bench was not run, because no netlist of
  release 1.1 or of the grade was built for it. The new transfers on
  scan_clk run in capture with scan_en low, as the earlier test-mode runs do.
* reset_triples passes on release 1.1 at both periods. Its known fault, a
  request read twice after a second reset during a flush, needs a
  synchronizer that resolves late, which simulation of the whole block's RTL
  can't give; only the FIFO unit bench holds those cases (design review
  RS-3). The run also passes on the FIFO of release 1.0 (the ECO's sources
  without ``fix_fifo.patch``) at both periods. That fault has a window
  which only the 100 ps steps of mem_reset_pairs meet, and against so narrow
  a window reset_triples adds nothing.
* On the grade's reset views (patches of commit 0912899) at 0.800 ns,
  reset_triples and ten other runs passed, and mem_reset failed with
  "axi_arvalid or axi_rready high while the memory domain is in reset" at
  4114.480 ns, as it does with the bench of release 1.2. The trial's reset
  fell at 4114.480 ns, the memory agent's sample point 20 ps before a memory
  edge, so the agent saw the port low before RREADY had fallen: a race of
  the bench (design review RC-3). With the fall kept off the memory edges
  and the sample point, every run passes on the grade at 0.800 ns (sign-off
  bench check, 19 of 19 items).
* The interface leaves three points that the bench had to settle. The
  register file answers INVAL and _LO reads with ERROR until its own two
  hclk flops have seen core_rst_n rise: a probe got ERROR for address phases
  1.4 to 4.2 ns after the rise, most of them after the core domain had left
  its reset. The new runs therefore access STATUS in that first cycle. STATUS.CORE_READY follows the
  core through the same flops, and the bench judges it from four hclk edges
  after the assertion. The taken cases rely on a pulse whose edge comes
  while scan_en is still low reaching its domain, although scan_en rises
  before the protocol's 16 cycles; *Clock controllers* gives it, "Outside the
  protocols" does not.
* The grade's pending rows of ``regs,test_mode,last_err`` and of the checks
  behind it were removed once the run passed.
* The bad inputs ran on release 1.1 only, and the probe ran release 1.1
  only.
