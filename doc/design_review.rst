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
       edge after a synchronous reset asserts; an AHB              synchronized reset; AHB answers ERROR during the    ``hclk_reset``
       address phase during reset cannot be refused                reset and its release cycles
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