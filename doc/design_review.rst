Design review
=============

The plan was reviewed twice against the requirements by readers who had no
part in it. They worked concrete cases through the plan and reported only
faults they could show. Each row gives the failing case, its severity, the fix
now in the specification and what covers it. A bench run is named by its
``+test`` name, a model by its file under model/.

First review
------------

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
DR-1   A lookup joins a pending read of an index that    serious   The invalidate clears the entry's match bit; the    bench ``inval`` passes; model messages.m
       software has since updated and invalidated, and             entry serves only its existing waiters and
       gets the old adjacency                                      installs nothing
DR-2   Two read-modify-writes of one bank overlap, so a  serious   No fill or invalidate is placed on a bank within    bench ``inval``; model pipeline.m
       stale row is written back over an invalidate, or            two edges of another one there
       two fills of an empty set both take way 0
DR-3   The walk frees an entry at the edge at which a    serious   An entry is freed only with no append at that       bench ``fill_race``; model pipeline.m
       late miss appends to it; the waiter is never                edge; the install keeps the match bit until every
       written and the ROB head stalls                             lookup that read the set before the tag write has
                                                                   resolved
DR-4   fib_ready, rw_valid or ARVALID stays high for an  serious   Ready and valid outputs are gated by the            bench ``core_reset``, ``mem_reset``,
       edge after a synchronous reset asserts; an AHB              synchronized reset; AHB answers ERROR during the    ``hclk_reset``; from release 1.4 the
       address phase during reset cannot be refused                reset and its release cycles. Amended at release    integration notes' neighbour table
                                                                   1.4 (row RD-3): fib_ready, rw_valid, axi_arvalid
                                                                   and axi_rready fall with the asynchronous form of
                                                                   the reset port, the logic behind them takes the
                                                                   reset at the third edge of its clock, the register
                                                                   file answers ERROR from its third hclk edge of
                                                                   hrst_n on, and the neighbours clear the flops that
                                                                   read these ports with the same reset
DR-5   A FIFO side keeps its pointer through the far     serious   Both FIFO sides stop, clear and resume together;    bench ``core_reset``, ``mem_reset``;
       domain's reset; reads issued before a core reset            the memory side drains reads issued before a core   model messages.m
       return under a reused entry number                          reset
DR-6   The pulse gate opened by scan_en gives two or     serious   The pulse gate's test enable is tied low            controller simulation on RTL and on the
       three capture pulses instead of one                                                                             placed netlist passes; fails on the
                                                                                                                       review's fault put back
DR-7   A synchronizing mux on the shift and capture      serious   A plain mux on scan_en for shift and capture; the   controller simulation on RTL and on the
       handover blocks the capture pulses                          synchronizing mux switches only with test_mode      placed netlist passes
DR-8   Port budgets counted from the clock port miss     serious   Port delays count from the mean clock arrival at    sign-off clocks (port skew 16.6 ps, run
       by the tree's insertion                                     the port registers                                  6) and func slack pass; own clock report
                                                                                                                       (insertion at most 238 ps, run 7)
DR-9   Flipping the victim bit on every fill evicts the  minor     The victim bit points at the way not filled         bench ``inval``
       newest line
DR-10  Data of an SLVERR or DECERR response reaches      minor     Delivered as zero and counted as uncorrectable      bench ``ecc``
       the waiters
DR-11  32 entries give 77.5 M/s, not 80                  minor     PMT_ENTRIES at least 34; 36 chosen                  bench ``miss_rate`` (figure
                                                                                                                       miss_rate_mps)
DR-12  Layout additions exceed what PMT_ENTRIES can      minor     PMT_ENTRIES set from the first placement            runs/ trial synthesis and placement
       move
DR-13  The outline wording contradicted its size, and    minor     Long edges north and south; with the upright        own floorplan check in CI
       the tags do not fit beside the data row                     macros the tags stand between the data macros of
                                                                   each bank pair
DR-14  Asynchronous-reset synchronizers cannot be scan   minor     Synchronizers are non-scan flops; the shared link   own scan check lists the 72 synchronizer
       flops; withdrawing ARVALID needs a shared link              reset is stated for integration                     flops off the chains; interface (AXI)
       reset
=====  ================================================  ========  ==================================================  =========================================

Second review
-------------

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
R2-1   The far domain's reset clears a FIFO pointer      serious   The far reset is synchronized on both edges; a      bench ``core_reset``, ``mem_reset``;
       asynchronously while the live side samples it,              side clears its pointer only after seeing the far   model messages.m
       so a read goes out uncounted and its data is                side stopped
       later taken as another entry's fill
R2-2   A busy index whose read failed keeps joining      serious   A fill that will not be installed clears its        bench ``ecc``, ``fill_race``
       new lookups to the failed entry, which is never             entry's match bit when the walk starts, and an
       freed; every packet of the flow is dropped                  installed one four edges after the install
R2-3   A controller whose test-side enable powers up at  serious   The test-side enable flops are cleared while        controller simulation on RTL and netlist,
       1 never starts its PLL clock, since scan_clk is             test_mode is 0 and the domain's reset is low        from a power-up at 1 with scan_clk
       idle                                                                                                            stopped; fails with the clear removed
R2-4   A core reset during an invalidate leaves the      serious   A core reset reports a pending invalidate done;     bench ``core_reset``
       AHB bus waiting for ever                                    INVAL writes get ERROR while the core is in reset
R2-5   An INVAL write waiting when hrst_n asserts is     serious   A data phase that is waiting when the reset         bench ``hclk_reset``
       answered OKAY and lost                                      asserts ends with the ERROR response
=====  ================================================  ========  ==================================================  =========================================

Review of the floorplan change
------------------------------

The first floorplan showed that the turned macros have no pin access, so the
macros now stand upright in a core just tall enough for them. That change was
reviewed in the same way.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
F-1    The plan did not say what the port delays count   serious   The specification states that port budgets count    early sign-off (sdc) in CI; whole
       from; counted from the clock port, a 350 ps tree            from the mean clock arrival at the port registers,  sign-off's clocks check (not yet run)
       leaves the rewrite outputs about 45 ps short,               with minimum delays of 0 at both corners, and
       and a 355 ps minimum input delay misses hold                derives the time left inside
F-2    The cell area was given as both 3,400 and 3,600   minor     One figure (3,631 um2) with its formula, and the    floorplan check in CI
       um2, and 47.7% is the figure before scan and                placed utilization (50.2%) with the check's range
       taps
F-3    An 84.24 um core leaves 0.24 um under each data   minor     No keep-out north or south of the data macros, no   floorplan check in CI; placement checks
       macro; a stock halo on all sides would make the             row under them, 2 um east and west
       macros illegal
=====  ================================================  ========  ==================================================  =========================================

The IR drop of the upright grid could not be computed from the plan, which
gave no strap pitch at the time; see the review of the first routed layout.

Review of the first routed layout
---------------------------------

The specification, RTL, constraints, grid script and sign-off record of run 7
were read again once the first whole sign-off had run.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
RV-1   128 lookups wait behind one slow miss; the 126th  serious   The ROB sends the number of free order numbers,     bench ``rob_full``; equivalence of both
       is held at the input, because the free flag left            held at 3, and the sequencer takes off the lookups  netlists
       room for the three placements that the sequencer            in S1 and S2, which the count has not seen; no
       may make before it sees the flag                            stage is added
RV-2   The ROB register files draw their current         serious   M8 and M9 straps placed from both ends of the       sign-off ``ir``
       through one or two M5 straps, and the last M9               outline, and a grid over each macro class dense
       strap stands about 30 um short of them: 8.73% on            enough for its current
       VDD and 9.76% on VSS at the ROB handle file
RV-3   In capture the raw resets were bounded by the     serious   The capture constraints hold the resets high by     sign-off ``slack`` in capture
       core period, while the test protocol holds them             case analysis, as the test protocol states. The
       high; 19 paths from hrst_n into the register                buffers came from the flow's fanout repair of the
       file's snapshot registers missed by 25 ps                   synchronized hclk reset, which synthesis merged
                                                                   into the snapshot load enable: three BUFx3 in
                                                                   series, each driving about 20 registers, which
                                                                   costs nothing against the 4 ns of hclk in func
RV-4   The test-mode bench runs were an extra bench,     serious   The test-mode run is one of the design's own bench  sign-off ``mutants`` at the release
       which does not count for mutants at a release,              runs, and each survivor has a test
       and 24 of 30 mutants were caught against 26
RV-5   The mode constraints source the sign-off          minor     The hand-off writes each mode's constraints with    hand-off check (each SDC read in a plain
       command's procedures for the port delays, so a              the port delays resolved to numbers and the         timing session)
       chip integrator can't read them                             exception reasons kept
=====  ================================================  ========  ==================================================  =========================================

Review of release 1.0
---------------------

The flow scripts, run records and bench of release 1.0 were read again before
the first ECO.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
RV-6   The routed repair of the mode stage stripped and  serious   The routed repair locks every cell that it did not  release 1.0 rebuilt: its DEF is byte for
       routed again every signal net, a second routing             change, and routes again only the nets whose pins   byte the released one; the ECO's
       run in place of an ECO, so the wiring of every              changed or moved, through the procedure that the    ``frozen`` sign-off
       signed-off net could move                                   functional ECO uses
RV-7   The release record repeated the sign-off excerpt  minor     Both records show what the runs printed             the release record and the runs table
       under the own checks and showed no output of the
       own checks; the runs table spoke of WNS figures
       marked with a star and marked none
RV-8   The bench pulsed core_rst_n alone, although the   serious   Short pulses on mem_rst_n and hrst_n in mid-        bench mem_reset, hclk_reset, hclk_inval,
       reset rules cover every domain                              traffic, each with an access in the first cycle     mem_reset_pairs (the last two open in
                                                                   after the reset ends. Two new runs fail on the      release 1.0, passing in 1.1)
                                                                   released RTL: an INVAL lost on hrst_n, and an ARID
                                                                   issued twice after two close memory resets.
                                                                   Release 1.0 keeps them as listed misses; release
                                                                   1.1 fixes both by ECO
RV-9   The bench met the mutant bar on the default draw  serious   Tests of each domain's reset at several points of   three draws of sign-off mutants
       only; a second draw caught 24 of 30 (80%), with             the stop, drain and done sequence with traffic in   (*ROB capacity and mutants*); the
       survivors in the reset and stop handshakes                  both FIFOs, back-to-back same-index misses on       draw of seed 11 stays at 80%
                                                                   every PMT entry, and an install racing a fill
=====  ================================================  ========  ==================================================  =========================================

Review of the last-failure index ECO
------------------------------------

The ECO's plan and RTL patch were reviewed against the requirements by a reader
who had no part in them, before the layout was changed. The register logic was
simulated alone at eleven offsets of a failure around the snapshot edge, with
and without a carry that delays the snapshot.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
E-1    The released layout is filled, so the new cells   serious   Fillers are removed before the cells are placed,    ECO run: check_placement legal, 0 cells
       find no free row, and a repair after the fill               before each routed repair, and put back after       moved; sign-off ``placement``, ``drc``
       has no site                                                 routing
E-2    "Locked" cells could not be resized by the        minor     Released cells are held by placement status only    sign-off ``frozen`` and goals
       repair if the lock meant dont_touch                         (LOCKED); a resized cell may move, and is listed
E-3    core_in_reset asserts asynchronously to hclk and  serious   The copy is cleared from one flop that registers    bench ``last_err``; sign-off
       cleared the 21 copy bits through paths of                   core_in_reset, so every bit clears at one edge      ``crossings``
       different delay; a read could return VALID with
       a mixed index
E-4    The plan said LAST_ERR behaves as an _HI          minor     The interface states that the _HI registers keep    bench ``last_err``
       register and also reads 0 after a core reset,               the snapshot through a core reset and LAST_ERR
       while the _HI registers keep their snapshot                 does not
E-5    A cone copied through the reset bypass cells      serious   Cones end at every cell that the RTL places by      ECO run (no bypass cell copied); sign-off
       would give the new flops a second, unsynchronize            name, and read ports behind their input buffers     ``crossings``, hand-off check of port
       reset, and the read decode would load the raw                                                                   loads
       AHB port nets
E-6    The new 21-bit crossing might be left untimed     minor     None needed: the constraints bound every core to    sign-off ``slack``, ``constrained``,
                                                                   hclk path in each mode by clock                     ``exceptions``
E-7    New flops hung on the nearest leaf may overload   minor     Each flop takes the leaf of its nearest released    own clock report (skew and insertion per
       a leaf or land behind a clock gate                          flop of the same clock net in the patched netlist,  clock and mode)
                                                                   so gating is kept; skew is measured
E-8    Incremental global routing must be open before    minor     It is opened before the first edit; antennas are    ECO run (the kit has no antenna rules, so
       the edits; new long wires may break the antenna             repaired after routing                              sign-off ``antenna`` is N/A)
       rule
E-9    No bench or model change; a release test that     serious   Bench patch with the run ``last_err`` and the       bench ``last_err``, ``regs``; sign-off
       reads 0x38 as unmapped would fail                           model's register                                    ``mutants`` on the patched design
E-10   The plan's chain counts were wrong, and 63 flops  minor     Counts taken from the chain file; the core flops    own scan check and scan shift simulation
       in one chain lengthen the longest chain by 25%              go in as three runs of 21
E-11   The plan did not say what a memory reset does to  minor     It has no effect; a dropped read is issued again    bench ``last_err``
       LAST_ERR                                                    and recorded only if it fails
=====  ================================================  ========  ==================================================  =========================================

One case is left open. A core reset that asserts within the setup window of
the hclk edge at which a snapshot completes can load a mixed copy, which the
next edge clears. A LAST_ERR read samples it only if its address phase ends at
that next edge, which needs the _LO read that took the snapshot to end with
OKAY although the core was entering reset. In the same window release 1.0 can
return a _LO word taken from a counter being reset. No test covers it.

Review of the reset fixes
-------------------------

The two reset fixes were reviewed by a reader who had no part in them, with
the interface, the ECO's note and the patches. The FIFO was simulated alone
with random clocks from 0.7 to 3.3 ns and 300 reset events a seed: 51 seeds
with plain synchronizers (about 15,000 events) showed no wrong word, no
pointer cleared while the far side ran, no deadlock and no missed restart, and
the same bench failed five of six seeds on the FIFO without the fix. A second
reset swept over 6 ns at nine clock phases at the specified clocks restarted
every flush. The INVAL fix was read, not simulated, at each phase of the
handshake, with a new INVAL right after hrst_n, with the core reset and at
power-up, and held.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
E-12   After a short reset, the far done can reach a     minor     None in release 1.1. It needs the reading side's    not covered; a FIFO unit bench at ratios
       side one cycle before the far stop through                  period above about twice the writing side's, and    above 2 with late-resolving synchronizers
       skewed synchronizers, so the side resumes                   the FIFOs run only between core_clk (889 ps) and    would show it
       without having cleared its pointer and pops a               mem_clk (1.000 ns), where one cycle of skew is not
       stale word. Shown in simulation with a                      enough; release 1.0 has the same path. A tried fix
       synchronizer that resolves a changing bit late,             (no resume before a clear since the last reset)
       at a read clock of 2.966 ns against a write                 deadlocked once in 32 runs
       clock of 1.316 ns
=====  ================================================  ========  ==================================================  =========================================

Review of release 1.1
---------------------

Release 1.1 was read again, with its records and the runs named below,
before the 1.25 GHz grade.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
RV-10  The FIFO flush restart shipped with a message     serious   A cut-down flush model of one FIFO (two words, two  ``make model`` (the flush model's 20
       model that ran 300 to 520 s without ending, and             resets at most), each run deciding within five      runs; the two of release 1.1 that find
       the model with the fix was not committed                    minutes. With free interleaving it finds E-12; a    its faults are listed misses); the FIFO
                                                                   bound of two edges of one clock between two of the  unit bench runs late pairs and skewed
                                                                   other, which every ratio below 2 meets, removes     read resets, which fail on release 1.1
                                                                   it. Under the bound it finds a fault of release     and pass on the grade
                                                                   1.1 at its own clocks: a second reset during a
                                                                   flush, with a crossing that resolves late, reads
                                                                   a request twice. Release 1.1 stays as released
                                                                   and lists both; the grade takes a four-phase
                                                                   request and acknowledge (``grade/40_async_fifo``
                                                                   ``.patch``)
RV-11  The ECO's figures in the record came from its     minor     Recorded again from a whole ECO sign-off that       sign-off ``record`` of the ECO
       first whole run, which failed design and goals,             passed, with ``--record``
       so the release's record check compared against
       a run that was not signed off
RV-12  Row E-1 lost the first letter of three cells,     minor     Mended, and every document rendered once: the       the documents
       and the pin-access table of one run record did              pin-access table of *Macro pin access* had the
       not render                                                  same fault and is mended too
RV-13  A draw of seed 13 on release 1.1 leaves four      minor     Recorded as they stand, with the behaviour that     *ROB capacity and mutants*, "Seed 13
       survivors: the tag sweep after a core reset                 each test needs. The tests wait for the bench lock  on release 1.1" (26 of 30, 20 of 20
       ending early, and the request FIFO's write ready            to lift after release 1.2                           control)
       ignoring its stop among them
=====  ================================================  ========  ==================================================  =========================================

Review of the 1.25 GHz grade plan
---------------------------------

A reader with no part in the grade's plan recomputed its budgets from the
released design's reports. Moving a register path from 889 to 800 ps costs
86.3 ps of slack and a port path 51.3 ps. Each row below was answered by
placing and routing the release 1.1 RTL at 0.800 ns first (*Closure of the
1.25 GHz grade*). The slacks are those of the grade's routed layout (run G6,
the release layout) at SS, on the sign-off's extracted wires
(``make grade-path-classes``).

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
GR-1   Port paths get no common-path credit, so          serious   None needed. After the flow's placement and timing  sign-off slack (+83.1 ps from rw_ready,
       rw_ready into the output buffer and the FIB                 repair with RVT and LVT cells, the routed grade     +31.0 ps from fib_valid at SS); the
       skid's handshake, which pass at 0.889 ns, were              meets both port paths without an RTL change         bench runs backpressure and rob_full at
       expected to fail at 0.800 ns by about 1 and                                                                     0.800 ns
       55 ps
GR-2   The loops that the free stage can't reach (the    serious   None needed. The counter carry is the grade's       sign-off slack (+28.6 ps, the worst
       counter carry, the PMT issue arbiter, the ROB               worst path and meets with 28.6 ps; the arbiter      setup path of the grade); the bench's
       head) were expected to fail by 24 to 47 ps                  into the request register has +56.0 ps and the ROB  counter, snapshot, order and throughput
                                                                   head loop +105.4 ps                                 runs at 0.800 ns
GR-3   The SLVT share counted fill, decap and tap        serious   The share counts the cells other than fill, decap   the own SLVT check, and its bad case
       cells, so 25% would let most of the logic be                and tap, reports the share over all instances       ``make check-targets-bad`` (logic 40%
       SLVT. The check also read each instance's name              beside it, with the LVT share and leakage, and      SLVT, 10% of all instances); the
       in place of its cell, so it could never count               reads the cell. The grade reads no SLVT library,    grade's release record
       an SLVT cell                                                since RVT and LVT met every mode (run G2)
GR-4   The fill word reaches the PMT 6.8 ps inside the   minor     None needed. The fill word arrives 81.4 ps inside   sign-off slack and crossings; the
       0.800 ns crossing bound, with no margin for                 the bound at SS in the grade, with the derates      distinct-miss rate of the grade's bench
       uncertainty or OCV                                          applied
GR-5   Found while signing off the grade: the bench's    serious   None in the design, which gives the pulse as the    listed in ``signoff/pending`` for the
       capture held back by scan_en raises scan_en                 clock controller note specifies (3 to 5 PLL cycles  grade (bench, coverage, mutants, gate
       3.1 ns after it falls. At an 889 ps PLL the                 after scan_en falls). The bench is locked while     simulation); a probe of the run at 0.800
       pulse comes 4 PLL edges (3.56 ns) after the                 the grade is built, so the run's window is to be    and 0.889 ns counted 1 and 0 pulses in
       fall and is held back; at 800 ps it comes at                set in PLL cycles once the lock lifts               that capture; the run passes from 0.82 ns
       2.99 ns, reaches the core, and the tag sweep                                                                    on
       ends one capture early (run
       ``regs,test_mode,last_err``: 255 captures,
       expected 256)
=====  ================================================  ========  ==================================================  =========================================

Review of the grade's FIFO flush
--------------------------------

The grade's FIFO flush (``grade/40_async_fifo.patch``) is a change beyond
the rows of the plan review, so it was read by a reviewer with no part in
it, with the specification, the interface and the flush model's notes. The
reviewer worked resets of each domain alone and in each phase of the
handshake by hand, read the memory side's drain, and simulated power-up in
a bench of its own. Second resets swept across the phases in simulation,
late crossings, the order of the Gray pointer against the request, a scan
shift and the memory side's reissue of reads were not covered.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
RVF-1  Power-up with both resets held for the interface  minor     None yet. Either state a longer power-up reset      open; the own four-state check holds
       minimum (1.6 ns at 800 ps, 2.0 ns at 1.000 ns):             (about four cycles of the slower clock, with the    the resets for 20 hclk cycles and sees
       in four-state simulation the acknowledge's view             resets overlapping, which the reviewer's bench      no unknown control output; gate
       through its unreset synchronizer is still                   showed clearing every flag), or make the request    simulation from known random starts
       unknown when the far reset releases, so                     known in the own reset without touching the         passes
       request, acknowledge and stop, and with them                acknowledge's view
       wr_ready and rd_valid, stay unknown. Flops
       start at 0 or 1 in silicon, and no hang was
       shown
RVF-3  Found by the flush model after the fix: a core,   serious   None yet. The cleared view of the far request       open; ``make model`` run
       a mem and a core reset in a row, with late                  drops the acknowledge during a reset while the far  ``fifo_request_core_mem_core`` fails and
       crossings at 800 ps, clear a pointer while the              request may still be up, and the far side takes     is listed as open in the grade
       far side runs, and with that check taken out a              the acknowledge given again for the old request as
       dropped word is read                                        the answer to its next one. The flags need another
                                                                   way to become known at power-up
RVF-2  The specification said that every reset during    minor     The specification now says that such a reset is     the reviewer's hand trace; no test
       a flush asks for one more flush; a reset of the             taken by the flush under way
       asking side while its request and the far
       acknowledge are both high is taken by the flush
       under way, with both pointers cleared and both
       sides stopped, so no word goes wrong
=====  ================================================  ========  ==================================================  =========================================

Review of release 1.2
---------------------

These were found by reading release 1.2's records, its review table, the
grade's patch and closure record, and the pending list.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
RS-1   The bench's test-mode windows were timed in       serious   Every window that rests on a PLL period is set in   the bench at 0.889 and 0.800 ns, with a
       nanoseconds. The capture held back by scan_en               PLL cycles of the controller under test, with       case on each side of each window; the
       raised scan_en 3.1 ns after it fell, which at               margin from the specified 3 to 5 cycles of both     bad-input runs of ``tests/bench/
       889 ps sat inside the specified 3 to 5 PLL                  controllers, and each window has a case on each     bad_inputs.sh``; *Bench of release 1.3*
       cycles and passed only on the controllers'                  side                                                in the run records
       4-edge delay (GR-5)
RS-2   The FIFO reset did not hold for every sequence    serious   Counted reset views (*1.25 GHz grade* in the        ``make model``: the flush model's runs
       of resets: release 1.1 reads a request twice                specification): no handshake state outlives a       ``fifo_views_request_any_resets`` and
       after a second reset during a flush with a late             reset, each side clears its pointer only while the  ``fifo_views_fill_any_resets`` and the
       crossing, the first grade patch failed a core,              far side certainly holds, and the view outlasts     message model's three runs, all with
       mem and core reset in a row (RVF-3), and its                both clears. Release 1.1 keeps its fault            resets in any state; the FIFO unit bench;
       flags stayed unknown after the minimum resets                                                                   the bench's reset runs; ``make
       (RVF-1)                                                                                                         xprop-minimum``; the review below
RS-3   The FIFO unit bench, which holds every            minor     The unit bench runs in CI, with release 1.1's       CI
       counterexample of the flush model and the only              listed misses expected as listed
       late-crossing cases, ran in no landing
RS-4   Release 1.2 was named by two commits, and its     minor     A release is one commit, and its clean checkout's   the release record of 1.3
       whole run was made across a pull                            whole run is made from it
=====  ================================================  ========  ==================================================  =========================================

RS-1 closes row GR-5: every bench run passes on the grade at 0.800 ns, and
its pending rows are gone. The survivors of row RV-13 have their tests or
stated reasons in *Bench for release 1.3* of the run records, where the
seed 13 draw on release 1.1 now catches 28 of 30 and 20 of 20 control.

Review of the release 1.3 FIFO reset candidate
----------------------------------------------

A reader with no part in the plan read the first form of the candidate, a
reset bridge that held each FIFO half in reset from the far domain's reset
port, caught asynchronously. The plan was changed to the counted views
before any RTL was written.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
RB-1   An asynchronously asserted far reset reaches      serious   The far view reaches each domain through one        the message model (far view landing on
       registers that it does not reset: the memory                two-flop synchronizer per direction, shared by      either side of each unit register), and
       side's far-reset flag takes it while the drain              both FIFOs and the units, so every register takes   its bad case of a drain start that misses
       flag misses setup, no drain starts, and a later             it at a local edge                                  the far view (*Protocol models*); the
       read with a reused ARID takes the old beat                                                                      bench's core_reset and mem_reset_pairs
RB-2   Holding the fill FIFO's core half from the        serious   The FIFOs take the synchronized far view through    the bench's mem_reset run (fill ready at
       memory reset's fall breaks the third-edge rule              one more register, so the core side holds after     core edges 2 to 5 of the reset)
                                                                   the third core_clk edge, as in release 1.1
RB-3   A FIFO-only model decides a stateless bridge      serious   The acceptance adds the message model with the      ``make model``
       and says nothing about the drain or the PMT                 units and resets in any state
RB-4   The clock bound was misquoted as fewer than two   minor     The flush model's bound: at most two core_clk       ``make model``
       edges of one clock between two of the other                 edges in a row, never two mem_clk edges in a row,
                                                                   every spacing
=====  ================================================  ========  ==================================================  =========================================

Review of the grade's reset views
---------------------------------

A reviewer with no part in the reset views read the RTL, the
specification, the interface and the earlier reviews, and covered what the
last read of the grade's FIFO left out. It simulated both reset views and
both FIFOs with the reset synchronizers for 440 seeds of about 600 random
resets each (widths from 2 ps to 12 ns, gaps up to 80 ns, in every phase of
a hold), at the real periods with jitter and with any clock order within the
bound, with every first synchronizer flop resolving late at 0, 50 and 100%.
No synchronizer out of its hold sampled a pointer that moved by more than
one bit, the occupancy stayed within four, every word read was one written
after the writer's last clear, and both FIFOs ran again after the last
reset; a mutant that clears the pointer at its own reset fails 50 to 80
times a seed. It traced the drain, the reissue, the AR register and the
third-edge rule by hand, simulated the RTL from power-up with each reset
low for two cycles of its clock in eight orders (no control output
unknown), and read the crossings and the scan exclusion. It did not run
gate-level four-state simulation or timing, a capture with core_rst_n low
for one pulse, or a return from test mode with one clock starting late.

=====  ================================================  ========  ==================================================  =========================================
Id     Failing case                                      Severity  Fix                                                 Covered by
=====  ================================================  ========  ==================================================  =========================================
RC-1   A memory reset that asserts within the setup      serious   None in release 1.3. The fix, holding and           closed in release 1.4 (rows RW-1, RR-1);
       window of an edge at which the fill FIFO takes a  (rare)    clearing each side from flops of its own clock      release 1.1 and the release 1.3 grade
       word can split that word and the Gray pointer               alone, was built and routed (run G8), but it lets   keep it: models ``fifo_views_window_fill``
                                                                                                                       and ``fifo_1v1_window_fill``, the FIFO
                                                                                                                       unit bench's ``window_rc1`` runs and
                                                                                                                       ``make rdc-check-grade-1-3`` fail on them
       across their bits, because the asynchronous                 a word move at the first edge of the own reset,
       reset reaches the push enable of flops that it              which the FIFO unit bench's rule forbids and
       does not clear. The core can then take a mixed              neither model covers, so it was taken back. The
       word by the third core_clk edge. Release 1.1                sign-off does not judge reset-domain crossings
       has the same path
RC-2   With a late crossing, a fill that the core        minor     The interface now says that data taken at the       the FIFO unit bench's late-crossing
       takes at the fourth core_clk edge after                     fourth edge may be delivered or dropped and read    runs; the bench's mem_reset run (plain
       mem_rst_n falls is delivered, while the                     again when the far view's first flop resolves       synchronizers, fourth edge dropped)
       interface said that data after the third edge               late. Release 1.1 behaves the same
       is dropped
RC-3   The bench's mem_reset run lowered mem_rst_n at    minor     The bench keeps each such fall 0.1 ns away from     the bench's mem_reset run at 0.800 and
       the memory agent's sample point, so the agent               the memory edges and sample points                  0.889 ns
       saw the port low before RREADY fell (a race of
       the bench)
RC-4   A crossing reason gave the view's hold as 16      minor     Mended to 24                                        sign-off crossings
       edges, where the RTL holds it 24
=====  ================================================  ========  ==================================================  =========================================

Rows RVF-1 and RVF-3 above are closed by the reset views. The views and
their far registers are cleared by the own reset, so the four-state check
from the interface's shortest resets (``make xprop-minimum``) passes on the
grade's netlist; it fails on release 1.2's grade netlist with axi_arvalid
and axi_rready unknown. The flush model decides the views with resets of
either domain in any state.

Review of release 1.3 and of the release 1.4 plan
-------------------------------------------------

Release 1.3's records, review table, FIFO patch, reset views, scan exclusion
and README were read against the requirements, and the plan of release 1.4
was read before it was built (rows RW and RD). The plan changed as rows RD
give.

=====  ==================================================  ========  ==================================================  =========================================
Id     Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  =========================================
RW-1   Reset-domain crossings have no check. mem_rst_n     serious   Each domain's logic takes its reset from a two-     ``make rdc-check-eco2``,
       falls 10 ps before a mem_clk edge with the fill               flop assertion stage of its reset synchronizer,     ``rdc-check-grade`` (pass);
       FIFO pushing; half of the word takes the new                  so no flop but that stage's first takes the         ``rdc-check-release-1-1`` and
       data, the Gray bit advances, and the core reads               port's fall in a setup window. A structural         ``rdc-check-grade-1-3`` (fail on the fill
       the mixed word (RC-1); the LAST_ERR copy and the              reset-crossing check lists every other such flop    FIFO's word and pointers, as they must);
       grade's pointer clear are the same class                      (*Reset crossing check*)                            the FIFO unit bench's ``window_rc1`` runs
                                                                                                                         (fail on release 1.1 and the release 1.3
                                                                                                                         grade, pass on both grades of release
                                                                                                                         1.4); the models' window rule
RW-2   The unit bench's rule (no word moves at any edge    serious   The interface gives the edge at which each reset    the FIFO unit bench's window runs at
       of the own reset) ruled out every fix, since no               stops each port (at once) and the logic behind it   push, pop and clear edges, with the
       design can both stop the transfer of an edge in               (E3, or E4 in the window case); transfers before    listed flops drawn old or new
       whose setup window the reset falls and keep every             it complete whole in both domains; the unit
       flop whole                                                    bench's rule follows with its reason
RW-3   The whole bench can't show a late crossing or a     serious   The synchronizer wrapper's simulation model         the bench's reset runs; the mutant draws
       reset near an edge: the settled-count mutants                 resolves a changed input one edge late by seed,     of release 1.4 (*Bench of release 1.4*)
       (default 10, control 105) survive                             and the reset runs draw the listed flops at the
                                                                     asserting edge
RW-4   The README is 20,000 characters of release          minor     A short README; the narratives in runs/             reading the README
       narrative
RW-5   The base grade still ships release 1.1's FIFO       serious   Release 1.4 of the base grade takes the grade's     ``adj_resolver_eco2`` sign-off under
       faults (a request read twice after a second                   FIFO reset and the reset fix as an ECO on release   ``--release``; the models and the FIFO
       reset with a late crossing, and RC-1)                         1.1's routed layout                                 unit bench on its sources
RD-1   The check had no place for the view's               serious   Sources are every flop whose asynchronous set or    the check's bad cases (a synchronizer
       synchronizer, or missed the view                              clear the reset reaches; the first flop of a        without its second stage, a flop named
                                                                     synchronizer wrapper, found by wrapper and width,   like a stage outside a wrapper)
                                                                     is the accepted end
RD-2   Exempting flops cleared by the same reset lets      serious   Only flops that the reset clears asynchronously     the check's bad case of a flop cleared
       RC-1 return one edge later                                    are exempt; each domain's terms come from one       synchronously from the synchronizer
                                                                     register with synchronous assertion                 (``rdc_sync_clear``)
RD-3   Outputs that fall with the reset carry the          serious   fib_ready, rw_valid, axi_arvalid and axi_rready     the integration notes' neighbour table;
       crossing into the neighbours                                  fall at once, as before; the integration notes      the bench's port checks, unchanged; row
                                                                     name the neighbour flops that the same reset must   DR-4 amended
                                                                     clear
RD-4   A written reason could be shown only in the FIFO    minor     A reason is shown by the bench that holds the       no reason is needed: on both grades of
       unit bench, while ar_id_q and the register file's             flop; the ECO's estimate counts the cells changed   release 1.4 the check lists only the
       copies lie outside it                                         outside the FIFOs                                   assertion stages
RD-5   Scan exclusion goes by instance name, so the        serious   Exclusion by cell function (asynchronous set or     ``make check-scan`` and
       views' counts and held flops stay off the chains              clear, synchronizer stage, clock control); the      ``check-scan-name-bad``; the shift
                                                                     scan check lists the plain flops                    simulation of both grades
=====  ==================================================  ========  ==================================================  =========================================

Review of the release 1.4 fix
-----------------------------

A reviewer with no part in the fix read it as built (both patched source
trees, the check and its report, the ECO stage, the routed repair and the
scan swap), ran the reset-crossing check on both routed netlists (pass, only
the four assertion stages listed), the FIFO unit bench (every release 1.4 run
passes), the scan check and shift simulation of both layouts, the four-state
run from the shortest resets on both routed netlists, and small simulations
of each case below. It did not run the protocol models, the top-level bench,
a capture simulation or a pattern generator.

=====  ==================================================  ========  ==================================================  =========================================
Id     Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  =========================================
RR-1   In the base grade RVALID enabled the 146 capture    serious   Release 1.4 of the base grade takes the grade's     the reviewer's simulation of the case
       flops. A hub that clears RVALID with mem_rst_n                AXI capture patch as well, so RVALID reaches only   (1,000 of 1,000 beats whole with the
       can drop it in the setup window of a capture edge             the capture valid flag; both grades now hold the    patch); the check with input ports as
       while the block's memory logic runs to E3; the                same RTL                                            sources (2 flops)
       bits split and a mixed beat marked OK or
       CORRECTED can be installed (246 of 1,000 trials)
RR-2   The interface said that no flop but the reset       minor     The interface lists the inputs that a neighbour     reading; the check run with input ports
       synchronizers takes a fall in a setup window,                 clears with the same reset and what the block       as sources
       while neighbours cleared by the same reset drive              does with them
       inputs that fall at any time
RR-3   A CTRL write whose data phase ends at the first     minor     The interface states that such a write commits the  the reviewer's simulation; no bench run
       hclk edge after hrst_n falls commits the master's             data on ahb_hwdata and that the master must hold
       reset-time write data: CTRL 00 for two cycles                 it through those edges
RR-4   The register file sees the core reset through       minor     The interface gives the new figures (LAST_ERR 0     the reviewer's simulation at eight hclk
       four hclk flops: LAST_ERR can return the old                  from the fourth hclk edge after the fall, ERROR up  phases; after release 1.4, the bench's
       failure up to the fourth edge, and ERROR answers              to about 16 ns after the rise)                      ``last_err`` run reads LAST_ERR at hclk
       come up to about 16 ns after the rise                                                                             edges 1 to 6 after the fall (0 from edge 5,
                                                                                                                         the first read after the clear); ERROR
                                                                                                                         after the rise has no bench run
RR-5   About a dozen statements of the interface, the      minor     Each rewritten for release 1.4. The RTL comment in  reading
       integration notes, the sign-off's crossing                    ahb_regs that calls core_in_reset asynchronous
       reason and this table were stale                              stays as in release 1.1, whose source that unit
                                                                     keeps
RR-6   The cone comparison took a register with the        minor     Every register input is simulated; the sign-off's   ``make eco-cones-bad`` (an AND turned
       same fan-in leaves as unchanged without                       equivalence of the routed netlist with the          into an OR is found); sign-off equiv and
       simulating it, and 4,096 random patterns can miss             synthesized one, which the equivalence checker      ``make eco2-eq-synth``
       a change under a rare condition                               proves equal to the RTL, is the guard
RR-7   The view's asynchronous set reaches the PMT's       note      None: the flops hold request data whose valid the   the reviewer's timing run with the arc on
       request data through the set arc, 15.3 ps from                same reset clears
       failing when that arc is timed
RR-8   The two view flops (asynchronous set) stay off      note      None in this release; the project runs no pattern   not run
       the chains, so a pattern generator may take their             generator
       cones as unknown in capture
RR-9   The check runs by make on synthesized netlists      note      The own checks of both levels run it on the routed  ``make rdc-check-eco2-final``,
       only and takes no input port as a source                      netlist too; input ports as sources stay a note     ``rdc-check-grade-final`` (pass)
RR-10  A resized released cell could move in the ECO's     note      The routed repair now holds every released cell     ``make eco2-frozen`` with
       routed repair without failing the frozen table                through its legalization too, and the frozen        ``--hold-resized``
                                                                     table fails on any released cell that moved
=====  ==================================================  ========  ==================================================  =========================================

Faults of release 1.4
---------------------

Three faults of the RTL were found in release 1.4 by working cases edge by
edge through its sources, and a fourth while the third was mended. The first
two deliver a stale adjacency after software has been told that its
invalidate is done, and are in every release from 1.0. Release 1.5 mends all
four in both grades; releases 1.0 to 1.4 are no longer offered.

=====  ==================================================  ========  ==================================================  =========================================
Id     Failing case                                        Severity  Fix                                                 Covered by
=====  ==================================================  ========  ==================================================  =========================================
RF-1   A second INVAL write whose address phase is at      serious   An INVAL write that ends its data phase at the      bench ``inval_pairs``; the bad input
       the edge that ends the first one's data phase                 edge of the next one's address phase counts as      ``inval_write_behind_commit``
       sees the register file idle, ends without a wait              running, so the next one waits
       state and overwrites the first index before its
       request rises. The first line stays valid after
       INVAL_BUSY reads 0
RF-2   An invalidate that resolves at the edge at which    serious   The fill's install condition leaves out an entry    bench ``inval_fill_sweep``; the bad input
       the fill of its entry is taken: the fill counts               that an invalidate clears at that edge              ``pmt_take_beside_inval``
       as installable from the match bit before the
       edge, and with three or more waiters the install
       writes the old line after the invalidate's tag
       write
RF-3   A core reset clears the counter snapshot while      serious   The reset clears the acknowledge at once but the    bench ``snap_core_reset`` (a _LO read
       the register file, which still sees the old         (rare)    copy only while no request is seen, so a copy       answered OKAY returns the snapshot from
       acknowledge for two hclk edges, takes it: a _LO               that the register file takes is whole               before the reset); the bad input
       read ends OKAY with zeros or, with the reset in                                                                   ``snap_reset_clears_held_copy``; the
       the setup window, with a torn copy that the _HI                                                                   snapshot crossing's written reason
       words and LAST_ERR keep
RF-4   After a core reset shorter than a few core cycles,  serious   After a reset no copy is taken until the request    bench ``snap_core_reset`` with short
       the core sees the register file's old request       (rare)    has been seen low, which the register file lowers   pulses; the bad input
       again and takes a new snapshot while the register             only after it has taken the copy or seen the        ``snap_no_rearm``
       file can still be copying the old one                         reset. The request's synchronizer is no longer
                                                                     reset, so that it shows the request as it stands
=====  ==================================================  ========  ==================================================  =========================================
