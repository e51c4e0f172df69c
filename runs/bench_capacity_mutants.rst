ROB capacity and mutants
========================

ROB capacity
------------

The ROB now reports its free order numbers and the sequencer takes off the
lookups placed at the last two edges (see *RTL freeze*). The bench run
``rob_full`` holds 128 lookups behind one delayed read, fed back to back and
with 0, 1, 2 and 5 idle cycles after each take. It checks that exactly 130
descriptors are taken (128 placed and the two-entry skid buffer), that
nothing more enters for 400 cycles while no result leaves, also after the held
read returns with rw_ready low, and that each single exit admits exactly one
more descriptor. The same bench on the RTL before the change:

==============  ====================  ====================
Feed            Before (125 limit)    After
==============  ====================  ====================
back to back    130 taken             130 taken
0 idle cycles   129 taken             130 taken
1, 2, 5 idle    128 taken             130 taken
after one exit  nothing admitted      one admitted, 5 cycles after the exit
==============  ====================  ====================

The bench counts placements through the FIB handshake and its reference
model, since the design check of the sign-off bars a bench from reading
inside the design, and a probe would break gate simulation.

Test mode in the design's bench
-------------------------------

The test-mode run was an extra bench, which a release does not count. It is
now one of the design's own runs (``+test=regs,test_mode``; the sign-off takes
at most 12 runs, so two pairs of tests share a run). Gate simulation runs every
design run on the scan netlist too, where scan_clk moves the chains, so the run
now clocks the block with capture pulses only; shift on the netlist is left to
the scan shift simulation. Leaving test mode is followed by a reset, and a hit
in capture mode replaces the check that a line installed in test mode
survives. All 12 runs pass in 18.9 s against 40 s, and gate simulation passes
24 of 24 on the synthesized and the final netlist.

Mutants
-------

The cases outside the test and reset protocols are now specified in
*Adjacency resolver interface*, "Outside the protocols", and the bench tests
them: scan_en raised again before the capture pulses, a 300 ps test_mode dip
in shift, a core reset of one capture pulse, a short core_rst_n pulse seen at
one memory edge, and a memory reset while fill data waits behind a walk (the
data that the core takes by the third core edge is delivered, and later data
read again).

=====================  ===========  ===========
Mutants                Before       After
=====================  ===========  ===========
all modules            24 of 30     28 of 30
control logic          17 of 20     18 of 20
=====================  ===========  ===========

Two mutants over all modules survive, and are listed as a weakness of the
bench:

* the CORR_HI read selecting the UNCORR high word: both words stay 0 until a
  counter passes 2^32 counts, and the counters can't be preset from the bus or
  by the bench;
* the context memory written half a cycle early with the same data: only a
  read of the same row at that edge could show it, and the design never makes
  one.

Two control mutants survive as well: the core side's view of the write side
stopping held high (every flush still ends cleared), and the bank's own
CACHE_EN gate on a fill's row write, which only CACHE_EN falling within the
few cycles of an install could show. Only core_rst_n is tested with a short
pulse, although the rule covers every reset port.

Resets of every domain
----------------------

The bench now gives short pulses on all three reset ports in mid-traffic, and
places resets at each point of the stop, drain and done exchange that an
earlier reset started. Both clock agents check that fib_ready, rw_valid,
axi_arvalid and axi_rready stay low until the second rising edge of their
clock after the port rises, so a pulse that falls between two sample points
is still judged. The hub judges a read by the core epoch of the lookups: a
read accepted before any lookup of a new epoch is old work, such as an
address held by axi_arready across a core reset. Each new check was seen to
fail, on the mutants named below, on the released RTL, or (for the in-reset
checks) on RTL copies with axi_rready and fib_ready not gated by the reset.

==========================  =================================================================
Run                         Added
==========================  =================================================================
coalesce                    Two back-to-back misses of one index with the new read in each
                            PMT entry from 0 to 46, and a later lookup that joins it. A
                            lookup of a pending index just before and just after a new miss
                            in entries 1 to 46, which must not join the new entry. Entry 47,
                            taken with every other entry busy, joined once an entry frees.
                            Each tested read must carry its entry number as ARID.
inval                       INVAL of an index whose fill is taken and installed meanwhile,
                            the fill released in 500 ps steps (24 trials). The line is not
                            valid once INVAL_BUSY has fallen.
fill_race                   One more lookup 0 to 15 cycles after the fill of an index with
                            one or two waiters. It is served, and the index is read once.
core_reset                  A second 300 ps core reset 0 to 160 core edges after the first,
                            with four read addresses held back, four fills behind a walk of
                            24 waiters and four reads outstanding. Pairs of 300 ps resets,
                            core then core, memory then core and core then memory, 5.0 to
                            7.5 ns apart in 250 ps steps.
mem_reset                   Single mem_rst_n pulses of 400 ps between edges, 600 ps across
                            an edge, 1.6 ns across two and 100 ps ending 50 ps before an
                            edge, with both FIFOs loaded and misses waiting for reads, and
                            axi_arready high or held low for three edges after the first
                            address. Twelve pulses with the fill engine idle just after four
                            to six fills. Each abandoned read is issued once more, and no
                            other index is read twice unless its data waited in the block.
hclk_reset                  hrst_n low for 1 ns between edges, 2 ns across one edge, 5 ns
                            and 7 ns across one or two, with a CTRL transfer at the first,
                            second or third hclk edge after the rise. The first two answer
                            ERROR with no effect, the third OKAY, and CTRL is back at 3. A
                            HIT_LO read waiting for its copy ends with ERROR.
hclk_inval (new)            An INVAL write, then hrst_n 0.6 to 6.6 ns after its data phase,
                            for 1 ns and for 20 ns.
mem_reset_pairs (new)       A second mem_rst_n pulse 0 to 24 memory edges after the first,
                            400 ps and 100 ps wide in turn, then 100 ps pulses 5.5 to 7.0 ns
                            apart in 100 ps steps, both FIFOs loaded.
==========================  =================================================================

pmt_full now shares the run of backpressure and rob_full, and miss_rate
shares the run of ecc, with its counter check taken relative to the counters
at its start. The design still has 12 runs.

Failures of the released RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs fail on the released RTL. They are kept as they are, as listed
misses.

``hclk_inval``: an INVAL write whose data phase ends less than one hclk
cycle before hrst_n falls is lost. The register file clears its pending
invalidate at the first hclk edge of the reset, before the request has
reached the core. STATUS.INVAL_BUSY then reads 0, yet the line stays valid
and the next lookup returns the old adjacency. This breaks the rule of
*Adjacency resolver interface*, "Registers", that a lookup taken after
software has read INVAL_BUSY as 0 sees memory as it was when the INVAL write
began, while "Resets and the register file" voids only writes done with
ERROR. The length of the reset does not matter:

::

    hclk_inval: hrst_n low for 1.0 ns from 0.6 ns after the INVAL data phase
    BENCH ERROR handle a50f000000000002 index 80000: adjacency 4080000acd8800000601fa504ec559d2 is none of versions 1 to 1
    BENCH ERROR hrst_n fell 0.6 ns after the INVAL data phase: index 80000    hit, expected a miss

==========================  =============================  =============================
hrst_n falls after the      1 ns reset                     20 ns reset
INVAL data phase
==========================  =============================  =============================
0.6, 1.6, 2.6, 3.6 ns       line still valid, old data     line still valid, old data
4.6, 6.6 ns                 invalidated                    invalidated
==========================  =============================  =============================

``mem_reset_pairs``: two short mem_rst_n pulses a few nanoseconds apart make
the block issue a read with an ARID whose read is still outstanding. In the
run this happens for 100 ps pulses whose second starts 6.5, 6.6 and 6.8 ns
after the first rises (3 of 16 trials). The edge-aligned sweep and 300 ps
pulses passed at the phases the bench met, and no pair that includes a core
reset failed. The memory side of the request FIFO was still stopped, with its
done flag set, when the second reset came, so the flag was not cleared. The
core side took it as the answer to the new flush, resumed and wrote a
request. The memory side in turn saw the core side's done flag of the first
flush, resumed and issued that request, and then both sides stopped and
flushed again, so the PMT issued the entry a second time:

::

    mem_reset_pairs: second pulse 6.5 ns after the first rises
    BENCH ERROR ARID 1 reused while outstanding
    BENCH ERROR ARID 1 issued again while its read of index 80326 is outstanding

This breaks *Adjacency resolver interface*, "AXI4 read master", where reads
are issued with distinct ARIDs, one read in flight per pending-miss entry,
and the row "Memory reset with reads outstanding" of "Where requests meet".
"Outside the protocols" gives a reset pulse shorter than two cycles the
full effect of a reset.

Run time
~~~~~~~~

=======================  ====  ==============  ===========================
Bench                    Runs  Simulated time  Wall time, 12 runs in turn
=======================  ====  ==============  ===========================
before this revision     12    150 us          22.7 s, 23.3 s
this revision            12    202 us          26.2 s
=======================  ====  ==============  ===========================

The three timings ran back to back on an idle machine, and the section on
test mode above gives 18.9 s for the earlier bench. core_reset is the longest
run, at about 4.5 s.

Mutants
~~~~~~~

The mutant check can't run while a run fails without a mutant, so the three
draws ran on a copy of the project whose design.json leaves out
``hclk_inval`` and ``mem_reset_pairs``. Everything else, the bench included,
was the same. Each draw is ``signoff run signoff/adj_resolver.toml --only
mutants -j 4`` with its own ``--out``.

========  ====================  ====================  ======================
Draw      All modules           Control logic         Survivors
========  ====================  ====================  ======================
default   28 of 30 (93%)        18 of 20 (90%)        8, 12; control 93, 106
seed 7    28 of 30 (93%)        19 of 20 (95%)        3, 22; control 105
seed 11   24 of 30 (80%)        20 of 20 (100%)       5, 8, 9, 12, 16, 21
========  ====================  ====================  ======================

Before this revision seed 7 caught 24 of 30, and seed 11 22 of 30. The new
tests caught, among others, the last-allocation bit of one PMT entry (seed 7,
0), install_live held (seed 7, 24), the fill FIFO's core side without its
far-stop cause (seed 7, 5), the request FIFO's stop synchronizer (seed 7,
13), the walk not following a join at the tail (seed 11, 27) and the fill
FIFO's done flag held (seed 11, 31). Seed 11 stays below the 85% bar. Its
survivors, like all others listed here, change nothing that the interface
lets a port show:

* Default 8, 12, 93 and 106 are the survivors of the release (see
  *Mutants* above).
* Seed 7, 3 (the drain start taken as a level): the memory side stays in its
  drain for the whole core reset, and for two cycles after each memory reset,
  instead of leaving it once the last outstanding read has returned. No read
  is outstanding then and the request FIFO is stopped, so the only change is
  axi_rready high with nothing outstanding, which AXI and the interface
  leave free.
* Seed 7, 22 (the fill FIFO's core-side copy of the memory reset not cleared
  by the core reset): the core side loses two stop cycles after its own
  reset. It can then resume only on the memory side's done flag of the flush
  before, and stops again as soon as it sees the memory side stop. Anything
  it reads meanwhile reaches a PMT that the core reset has emptied, and which
  allocates nothing for the 256 cycles of the tag sweep. Pairs of resets 0
  to 14 ns apart, in 100 ps steps and in every order of core and memory,
  showed no difference at the ports.
* Seed 7, 105 (no drop of a beat held in the check stage when the core reset
  is first seen): the beat is written into the fill FIFO after the flush
  instead, and the core discards it during the tag sweep, when no PMT entry
  is busy.
* Seed 11, 5 (the bypass inverter of the memory reset synchronizer stuck):
  in test mode the synchronized reset becomes the port OR the second stage,
  and the second stage is cleared asynchronously whenever the port is low.
  Functional mode does not change. The proof cuts out the cells.
* Seed 11, 8 (the fill FIFO's core side clearing its pointer before it
  stops): it clears only in cycles in which it already sees the memory side
  stopped, when no new word can reach it. The only difference found was for
  two 100 ps memory resets 6.4 ns apart, beside the offsets at which the
  released RTL fails ``mem_reset_pairs``, so no passing test can separate it.
* Seed 11, 9 (the check stage's drop flag set in idle cycles): the flag is
  read only together with the valid bit, and a beat waits in the check stage
  only while the fill FIFO stops for a core reset, where the drain drops it
  anyway, one cycle later. Only axi_rready changes, for one cycle of a drain.
* Seed 11, 12 (the counter copy taken at every edge while the snapshot
  request is high): a _LO read returns the counters of a later edge, still
  within its own wait states, and the interface names no copy edge within
  them.
* Seed 11, 16 (the context memory's read clock inverted): the link is read
  at the falling edge of the same cycle, with the same address and enable.
  No write falls between the two edges, and the data is used a cycle later.
* Seed 11, 21 (bit 4 of the fill's entry number stuck at 0 in entry 46's
  decoder): entry 46 also takes a fill with RID 62. RIDs are entry numbers
  from 0 to 47, so that needs a hub that breaks the AXI protocol.

Coverage of the ten passing runs is 99.7% of lines (700 of 702) and 99.7%
of branches (314 of 315). Gate simulation of the new bench was not run. Only
core_rst_n and mem_rst_n pulses are placed against the flush of an earlier
reset, because hrst_n has no FIFO. The window of the ``mem_reset_pairs``
failure depends on the phase of the clocks, so a sweep that passes at one
phase proves nothing at another.

Release 1.1
~~~~~~~~~~~

The ECO of release 1.1 applies its own bench patch (the run ``last_err``,
which shares the run of ``regs`` and ``test_mode``) and fixes both failures
above, so every run passes on its RTL. Its release sign-off (run 13,
``runs/release_1_1.rst``) drew the default mutants on the patched RTL and
caught 28 of 30 and 18 of 20 control, with the survivors of the default draw
above (8, 12; control 93, 106); coverage was 99.7% of lines and 99.7% of
branches. The gate simulations of the final netlist ran every run and passed.
The draws of seeds 7 and 11 were not run on release 1.1.

Seed 13 on release 1.1
~~~~~~~~~~~~~~~~~~~~~~

``make eco-src`` followed by ``signoff run signoff/adj_resolver_eco.toml
--only mutants --seed 13`` (its own output folder, 4 threads, 6 minutes) drew
30 mutants over all modules and 20 in control logic on the patched sources
of release 1.1. The bench caught 26 of 30 (86.7%, bar 85%) and 20 of 20
control. Four survive, as they stand:

============================================  ============================================================
Survivor                                      Behaviour that a test needs
============================================  ============================================================
``ingress_seq.v:193``, ``sweep_last`` stuck    The tag sweep after a core reset then ends early, and
at 1 in the sweep's end                       ``core_ready`` rises before the tags are cleared. A run
                                              must change a line's data in memory, give a core reset,
                                              and look the index up again: a stale tag then hits and
                                              returns the old adjacency. No run changes memory data
                                              across a core reset, so a stale hit still returns the
                                              right data (reasoned, not traced).
``async_fifo.v:151``, the request FIFO's      The write side takes a word while it is stopped for a
write ready ignoring its reset and stop       reset of either domain. A run must offer a request in
                                              the cycles in which the FIFO is stopped, with a miss
                                              that arrives while the far domain is in reset.
``reset_sync.v:33``, the reset port at the    In test mode the bypass gives the registers the reset
test-mode bypass of ``u_rsync_core_h``        port itself. Stuck at 1, a core reset in test mode no
stuck at 1                                    longer reaches them, which only a run that asserts
                                              core_rst_n with test_mode high shows.
``sram_2p.v:17``, the ROB adjacency read      A read of the register file in a cycle that uses no
enable held at 1                              data. No output changes, so no test can show it.
============================================  ============================================================

The bench is locked while the 1.25 GHz grade is built, so the tests of the
first two wait until the lock lifts after release 1.2.
