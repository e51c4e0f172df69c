Protocol models
===============

The pending-miss table, the cache rows and the two FIFOs are read by one part
of the block and written by another several cycles later, across two clock
domains. Two Murphi models check these rules before the RTL of ``pmt``,
``cache_bank``, ``rob`` and ``axi_rd_master`` is written. The message model
(``model/messages.m``) follows each request, response and fill as a message
through both domains and both resets. The cycle model (``model/pipeline.m``)
follows the core pipeline edge by edge, with every table it reads and writes.
A third model (``model/fifo_flush.m``) follows the flush of one FIFO after a
reset, edge by edge on both clocks. It was written after release 1.1 and
holds both the flush rules of release 1.1 and those that the 1.25 GHz grade
takes instead. All three are checked with the model checker rumur.

Both models are as small as they can be while requests still collide: one
index or one set, two PMT entries and a few order numbers. A state that a
rule does not expect stops the check with an error, and so does the use of
an undefined field, because idle fields are undefined to keep the state
space small.

Running the models
------------------

Run ``make model``. It calls ``model/run_models.sh``, which generates the
verifier of each run with rumur, compiles it with ``cc -O2 -mcx16`` and runs
it on four threads with a limit of five minutes. Its work files and logs go to
``build/model/``. The script prints a line per step and per result, and ends
with ``N passed, N failed``. It fails when rumur or cc is missing, when a
model does not compile, when a run finds an error or a deadlock, and when a
run passes the time limit. The trace of a failing run is in
``build/model/NAME.log``.

The message model is run three times, one case each, because all cases
together run well past five minutes. The constant ``RUN_CASE`` picks the case
(0 core reset, 1 mem reset, 2 invalidates without a reset), and the script
sets it.

The FIFO flush model is run 21 times, and the script sets its constants for
each run: ``RULES`` (1 release 1.1, 2 the grade), the clock order
(``WR_RUN``, ``RD_RUN``, ``PAIR_GAP``), ``LATE`` and the resets of each
domain (``WR_RESETS``, ``RD_RESETS``). Two runs of release 1.1 and one of
the grade find a counterexample. The script marks them as known misses of
release 1.1 or as open in the grade, and they count as failed, so ``make
model`` ends with ``22 passed, 3 failed``.

Message model
-------------

The model holds one index, two PMT entries, two lookups in the ROB, FIFOs one
word deep with two-bit Gray pointers, and two versions of the memory
contents. Its messages and states are:

* a lookup hits the cache line, joins a matching entry or allocates the lowest
  free entry, and is refused when none of these is possible (the credit rule);
* the issue arbiter writes ``{entry, index}`` into the request FIFO, the memory
  side moves it through the AR register to the hub, and the hub answers any
  outstanding read in any order, with OK or failed status and with the memory
  contents of any moment since it took the read;
* the fill engine takes one fill, installs it if it is installable and
  ``match(e)`` is still set, and walks the waiters one by one, while new
  lookups may still join the entry;
* software updates the memory and writes INVAL, which clears the cache line
  and ``match`` of the pending entry;
* a core reset or a mem reset, with each FIFO side running its stop and done
  flags, the far-reset and flag views moving on their own, the core side
  clearing ``issued`` on a mem reset and the memory side draining the reads
  taken before a core reset.

============================  ==================================================
Check                         Meaning
============================  ==================================================
one read per entry            the hub never takes a read for an ARID that is
                              outstanding
fill to its owner             a fill reaches only a busy, issued entry of the
                              same allocation (a ghost generation bit)
fresh data                    a lookup placed after an invalidate took effect
                              never gets data read before the memory update, and
                              the cache line is never older than that update
failed read not installed     the zero word never enters the cache
no append to a failed entry   a lookup never joins an entry whose fill failed
FIFO clear                    a side clears its pointer only while the far side
                              is stopped
FIFO resume                   a running side never works from a far pointer view
                              older than the far side's last clear, and a FIFO
                              never holds more words than its depth
deadlock                      once inputs stop, every state that is not idle
                              (no lookup, no entry busy, both domains ready,
                              every FIFO side running) can move
============================  ==================================================

Results leave the ROB at its head only, so their order holds by construction
in this model. The cycle model checks the order numbers.

Cycle model
-----------

The model holds one bank with one set of two ways, two tags that map to it,
the full tag row with its victim bit and a data version per way, the stage
registers S1 to S4 and the resolve register, the PMT with two entries and its
head and tail order numbers, the context links, a ROB of three order numbers,
the fill engine and its walk, and the sequencer with exactly the slot rules of
*Adjacency resolver specification*, Sequencer rules. Each rule firing is one
rising edge of core_clk. At each edge the environment may offer a descriptor
of either tag, raise one INVAL, and deliver a fill of an issued entry with OK
data as read at issue, OK data as in memory now, or a failed status.

=================================  ===============================================
Check                              Meaning
=================================  ===============================================
no overlapping read-modify-writes  the row that a fill or invalidate writes is the
                                   row that it read (DR-2)
one port per bank                  no read and write of the bank at one edge
one tag per set                    both ways never hold one tag valid
no append into a freed entry       every append finds its entry busy (DR-3)
every waiter written               a walk writes only waiting order numbers, and no
                                   waiter is left when every entry is free
invalidate of a pending index      no line older than a completed invalidate is
                                   valid, and no lookup after it gets old data
                                   (DR-1)
context port                       no read and write of one context address at one
                                   edge
ROB                                each order number is written once while in
                                   flight, and never twice at one edge
bounded walk                       fewer than eight lookups join an entry after its
                                   fill was taken
credit                             a missing lookup always finds a free entry
deadlock                           once inputs stop, every state that is not idle
                                   changes at some edge
=================================  ===============================================

FIFO flush model
----------------

The model holds both sides of one ``async_fifo``, each on its own clock, with
the registers that the RTL updates at each edge: the pointer, the stop flag
and the flags of the flush handshake. Every crossing is a two-flop
synchronizer, the far reset view is cleared by the own reset as in the RTL,
and each domain has its reset synchronizer. The raw resets assert and
release at any time. ``RULES`` picks the flush rules, those of release 1.1
(stop, done and armed, *Adjacency resolver specification*, FIFOs) or the
request and acknowledge of the grade (see Findings). The write side offers
words while it is ready, and the read side takes them while they are valid.

With ``WR_RUN`` and ``RD_RUN`` at 0 the edges of the two clocks interleave
freely. At 2 and 1 the write clock may give two edges between two of the read
clock, and the read clock never gives two in a row (1 and 2 the other way).
This holds for every pair of periods with a ratio below 2, so it covers
core_clk at 889 ps and at 800 ps against mem_clk at 1.000 ns, for the request
FIFO (written on core_clk) with 2 and 1, and for the fill FIFO (read on
core_clk) with 1 and 2. ``PAIR_GAP`` sets the fewest mem_clk edges between
two such pairs of core_clk edges. A pair comes once in eight mem_clk cycles
at 889 ps and once in four at 800 ps, so 7 and 3 stay below both.

With ``LATE`` set, a crossing may reach its first flop one edge of the
receiving clock later than plain sampling gives, for one crossing into each
side at a time. The crossings are bounded by a maximum delay of one core
period with clock latency ignored, so a change can arrive close to one
receiving period after its edge. A Gray pointer crosses as one value, which
the same bound gives. With ``LATE`` false the synchronizers are plain.

=====================================  ===========================================
Check                                  Meaning
=====================================  ===========================================
no word overwritten                    the write side never writes a slot whose
                                       word has not been read
no word read twice                     the read side takes only a slot that holds
                                       a word written since the last flush and not
                                       yet read, and takes the older of two first
no dropped word read                   a word that the read side had not taken when
                                       its stop rose or its domain reset, and a word
                                       that a running write side wrote after a read
                                       side reset and before its own stop rose, is
                                       never read
no word lost                           while both sides run, the words not yet read
                                       are exactly those between the two pointers
clear while stopped                    a side changes its pointer by a clear only
                                       while the far side is stopped
no resume without a clear              a side that resumes after the far side
                                       cleared its pointer has cleared its own
                                       (E-12)
no deadlock                            from every state both sides can run again
                                       (a rumur liveness property, so a cycle that
                                       never ends is caught as well)
=====================================  ===========================================

A side that resumes on a stale done shows up as a clear while the far side
runs, as a resume without a clear or as a word read twice. The model starts
with both sides running and the FIFO empty.

What the models leave out
-------------------------

* The message model does not combine an invalidate with a reset, so the rule
  that a pending invalidate is reported done at a core reset is not checked.
  It allows one reset per run, and a reset asserts only after the flush of
  the last one has ended on all four FIFO sides (see below).
* The tag sweep, the data path, SEC-DED, the counters, the register file and
  the hclk domain are not modelled. CACHE_EN at 0 is not modelled, because it
  takes the same path as a failed read except for the data delivered.
* The cycle model has no resets, takes the input skid buffer and fib_ready as
  a free choice of descriptor, and retires the ROB head without
  back-pressure from the output buffer. The memory side is a free choice of
  which issued entry returns next.
* Deadlock is checked as a state that cannot move once inputs stop. A cycle
  that never ends (a livelock) is not searched for, because rumur's liveness
  check took far longer than five minutes. The bounded-walk and
  failed-entry checks stand in for the livelock of a busy index.
* The FIFO flush model holds two words of storage with two-bit pointers (the
  block's FIFOs hold four with three-bit pointers), offers two words in a run
  and tells words apart by one bit. ``make model`` gives at most two resets
  in a run, except for one run of the grade with three, and the cases with
  more resets in Findings were run by hand. A reset after the first asserts
  only before the FIFO is quiet again, because one on a quiet FIFO repeats
  the first. The model lets one crossing into each side lag at a time, never
  gives a metastable pointer a value between old and new beyond the one-edge
  lag, and leaves out power-up and the units beside the FIFO. The runs with
  free interleaving give one reset only.

Decisions
---------

The specification is silent on the points below, and the models take these
choices. Each must be kept by the RTL.

* A FIFO side stops taking and giving words from the edge at which it sees a
  cause, ahead of its registered stop flag.
* The FIFO pointers and the stop and done flags are not cleared by their own
  domain's reset. The pointer is cleared only by the flush protocol, which
  runs while the domain is in reset.
* A side leaves stop when its cause has gone, it has cleared its own pointer
  since stop rose, and it sees the far side's done.
* Both FIFOs and the PMT take the far domain's reset from one synchronizer per
  direction. With separate synchronizers, a fill can be taken after the PMT
  has cleared ``issued`` and before the fill FIFO stops.
* On a mem reset the PMT clears ``issued`` of every busy entry whose fill has
  not been taken, at the edge at which the core first sees the reset.
* A request held in the AR register when the memory side sees a core reset is
  issued and then drained like the reads already outstanding.
* A reset lasts long enough for every FIFO side to stop, and the 256-cycle tag
  sweep outlasts the memory side's view of the core reset.
* The install operation carries its index from the fill engine, because the
  entry may be freed before it is placed.
* A fill that finds its entry not busy and issued is dropped in the RTL, but
  the model treats it as an error, because no correct sequence produces one.
* A word that the write side wrote before its own stop rose may still be
  read until the read side stops, or be dropped. The memory side drains the
  reads that it takes before it sees a core reset, and a fill that the core
  takes before it sees a mem reset carries good data. The FIFO flush model
  and its unit bench allow either.

Findings
--------

The runs found three faults in the rules as written. Each is fixed in the
models by a constant, and the specification must take the fix. Setting the
constant to its other value gives the counterexample back.

**Install into a reallocated entry** (``FREE_AFTER_INSTALL``, both models).
The walk frees its entry at the tail step, before the install operation has
written, and the install tests only ``match(e)``. The cycle model gives this
sequence on one set (edges counted from the first lookup):

#. Edge 1: lookup A of index X is placed, misses at edge 4 and allocates
   entry 0. Entry 0 is issued at edge 5.
#. Edge 5: software has updated X in memory and writes INVAL X. Lookup B of
   index Y (same set) is placed.
#. Edge 6: the fill of entry 0 (old data) is taken. It is installable, since
   ``match(0)`` is set. INVAL X is placed.
#. Edge 7: the walk writes A and frees entry 0, because A is the tail.
#. Edge 8: B misses, matches nothing and allocates entry 0 for Y.
#. Edge 9: INVAL X resolves and finds no entry of X. The install of X is
   placed.
#. Edge 12: the install finds ``match(0)`` set (Y's allocation) and writes the
   old X line. Every later lookup of X hits data older than the invalidate,
   and Y's entry loses its match at edge 13.

Fix: the walk frees the entry only once the install operation (if any) has
cleared ``match(e)``. An append before then still joins the walk.

**Resume on a stale pointer** (``DONE_AFTER_CLEAR``, mem reset case). A side
raises done at the edge at which it clears its pointer, and the far side may
see done before its pointer synchronizer has caught the clear. The trace: a
lookup misses and its request is written into the request FIFO while the mem
reset asserts. The core side sees the reset, clears its write pointer and
raises done at once. The memory side sees done, its reset ends, and it leaves
stop with its view of the write pointer still at 1, so it takes a word that
was flushed and the entry is read twice. Fix: raise done one edge after the
pointer clear, so that the pointer synchronizer, which is no longer than the
flag synchronizer, has settled first.

**Back-to-back resets** (not fixed in the models). The done flag falls when
stop rises again, and a side that then sees the far side stopped (from a view
left over from the last flush) clears its pointer while the far side runs. A
core reset that asserts within two core cycles of the memory side leaving
stop gives this. With the order enforced instead (stop and done as one
Gray-coded phase, stop rising again only after done has fallen), a side that
holds done cannot stop for a new reset, and the flush can deadlock. The model
therefore only asserts a reset when the flush of the last one has ended. The
FIFOs section needs a complete four-phase handshake that covers a new cause
during a flush, and the bench must reset a domain again in the cycles after
MEM_READY or CORE_READY rises.

**E-12 in release 1.1** (run ``fifo_1v1_free_read_reset``, free
interleaving). The read side's reset stops it, it sees the write side stop,
clears its pointer and raises done, all within one write clock cycle. The
write side's view of the read side's stop lags one edge behind its view of
done, so the write side sees done without stop, leaves stop without clearing
its pointer and keeps its old pointer, while the read side starts from 0. It
needs more than two edges of one clock between two of the other, so the
clock bound removes it. Under the bound release 1.1 holds for one reset of
either domain with late crossings, on both FIFOs.

**A second reset during the flush in release 1.1** (run
``fifo_1v1_request_late_core_mem``, request FIFO at 889 ps against 1.000 ns
with late crossings). A reset of one domain is being flushed when the other
domain resets. One side sees the far done of the first flush before it sees
the far reset, resumes on it and writes, and restarts when the reset
arrives. The far side then resumes on a done that this side raised before
its restart, and this side clears its pointer while the far side runs. With
the clear check taken out, the same run goes on to a word that is lost or
read after its flush (``FIFO contents differ from its pointers``, 1,087,139
states, 16 s), and the unit bench shows a request read twice (below). This
is a fault of release 1.1 at its own clocks, and it needs a crossing that
resolves late.
With plain synchronizers release 1.1 holds at 889 ps for any two resets
(six runs). It fails with plain synchronizers once pairs of core_clk edges
fall in consecutive mem_clk cycles (``PAIR_GAP`` 1, two core resets, 44,767
states, 1 s), which takes a clock ratio above about 1.5, and holds at
``PAIR_GAP`` 2 (62,328 states, 3 s). With two resets of each domain and
plain synchronizers it clears a pointer while the far side runs (2,964,025
states, 19 s), but with the clear check taken out no word goes wrong
(4,339,428 states, 215 s).

**Request and acknowledge for the 1.25 GHz grade.** The grade takes new flush
rules, ``grade/40_async_fifo.patch`` on top of release 1.1, with the ports
of release 1.1 and no other RTL file changed. A reset of either domain makes
each side ask for a flush with a four-phase request and acknowledge. The
asking side clears its pointer once it sees the far acknowledge and drops
its request one edge later. The far side stops when it sees the request,
clears its pointer and acknowledges one edge later, and holds the
acknowledge until the request falls. A side runs only while no flush is under
way, and a reset that arrives during a flush asks for one more flush once
the request in progress has been answered. A side never takes a request
back before it is answered, which closes the two-reset cases of release 1.1.
The own reset clears the view of the far request, so that the acknowledge is
known after power-up in four-state simulation, but it does not reset the
acknowledge itself.

The rules hold with late crossings for two resets in every combination on
both FIFOs at any clock ratio below 2 (six runs), and with free interleaving
for one reset, so E-12 cannot happen (two runs). With plain synchronizers at
800 ps against 1.000 ns they hold for two resets of each domain (by hand,
2,955,182 and 2,939,558 states, 150 s and 153 s). They do not hold in three
cases, which stay open for the grade:

* With late crossings at 800 ps, a core, a mem and a core reset in a row
  give a clear while the far side runs (run
  ``fifo_request_core_mem_core``), and with the clear check taken out a
  dropped word is read (by hand, 7,406,695 states, 97 s).
* With plain synchronizers and two resets of each domain, a clock ratio
  closer to 2 than 800 ps gives a word read twice (by hand, ``PAIR_GAP`` 0,
  1,404,731 states, 7 s).
* With free interleaving, two resets fail (by hand, 132,674 to 821,654
  states, 2 to 14 s).

All three come from the cleared view of the far request. During a reset it
drops the acknowledge while the far request may still be up. A far side that
has already cleared for that request takes the low as the end of it, raises
its next request, and then takes the acknowledge that this side gives again
for the old request as the answer to the new one. The grade's FIFO therefore
needs another way to make its flags known at power-up before its flush is
decided correct. The FIFOs section of the specification must take the rules
above for the grade, with this caveat.

Known misses of release 1.1: ``fifo_1v1_request_late_core_mem`` and
``fifo_1v1_free_read_reset`` in ``make model``, and the unit bench runs
``fifo_1v1_late_pairs_request_mem_core``, ``fifo_1v1_late_triples_request``
and ``fifo_1v1_skewed_read_resets``. Release 1.1 stays as released, and the
grade carries the fix. Open in the grade: ``fifo_request_core_mem_core``.

Directed tests
--------------

Each counterexample above becomes a bench test: the install sequence on one
set with an INVAL between the fill and the install (check that a lookup of X
after INVAL_BUSY reads 0 gets the new data), a mem reset while a request is
being written into the request FIFO (check one read per entry), and a core
reset right after the FIFOs resume.

The FIFO unit bench (``tests/units/run.sh``) runs each case on the FIFO of
release 1.1 (the release's patch on the frozen RTL) at a core period of
889 ps and on that of the grade at 800 ps, with mem_clk at 1.000 ns. It tells
each word by a sequence number and checks the rules of the table above at
the ports: no word twice or out of order, no dropped word read, no word lost
unless dropped, every flush ends and traffic resumes. Built with
``SKEWED_SYNC``, the bench puts in its own synchronizer, which takes the
input of a named crossing a fixed time late, or, with ``RANDOM_LATE``, takes
every change of every crossing late by a random time of up to one period of
its own clock.

=====================================  =====================================  =============  ==========
Case                                   Stimulus                               Release 1.1    Grade
=====================================  =====================================  =============  ==========
random                                 24 resets at random times, four        pass (8)       pass (8)
                                       clock ratios up to 4.5, two seeds
pairs                                  a short second reset 1.5 to 31.5 ns    pass (8)       pass (8)
                                       after the first in 50 ps steps, 600
                                       pairs, each order of the two domains,
                                       both FIFOs
late pairs                             the same with late synchronizers       fail (1 of 8)  pass (8)
late triples                           600 runs of a core, a mem and a core   pass           pass
                                       reset, each 1.5 to 34 ns after the
                                       last, late synchronizers, request
                                       FIFO
late resets                            600 short resets of one domain with    pass (4)       pass (4)
                                       late synchronizers, both FIFOs
skewed read resets                     600 short read side resets, read       fail           pass
                                       clock 2.966 ns against 1.316 ns, the
                                       far flush flag into the read side
                                       2.9 ns late (E-12)
=====================================  =====================================  =============  ==========

On release 1.1, ``fifo_1v1_late_pairs_request_mem_core`` reads request 2500
again after 2502, at the 84th pair (a mem reset, then a core reset during its
flush), ``fifo_1v1_late_triples_request`` reads request 14809 again after
14813 and loses 14815, and ``fifo_1v1_skewed_read_resets`` reads 8 words
after the flush that drops them. All three pass on the grade. The late
triples do not bring back the grade's open case, which needs several
crossings late in one order, so no bench run covers it yet.

Last run
--------

``make model`` on four threads took 1,241 s in all. A failing run stops at
its first error, and the states that it explored before then vary from run
to run with the order of the threads.

====================================  ===========  ============  ======  ========================
Run                                   States       Rules fired   Time    Result
====================================  ===========  ============  ======  ========================
pipeline                              5,559,021    20,275,380    59 s    pass
messages_core                         2,340,716    12,367,556    37 s    pass
messages_mem                          7,777,664    43,041,320    105 s   pass
messages_inval                        34,216       98,432        0 s     pass
fifo_request_two_core                 461,826      3,045,784     54 s    pass
fifo_request_two_mem                  472,578      3,169,992     50 s    pass
fifo_request_core_mem                 1,115,318    7,391,328     117 s   pass
fifo_fill_two_mem                     367,716      2,460,378     44 s    pass
fifo_fill_two_core                    551,088      3,643,932     55 s    pass
fifo_fill_mem_core                    1,103,752    7,300,616     132 s   pass
fifo_free_write_reset                 42,714       390,714       4 s     pass
fifo_free_read_reset                  46,474       424,194       5 s     pass
fifo_request_core_mem_core            7,733,881    48,323,462    97 s    fail, open in the grade
fifo_1v1_request_plain_two_core       123,270      192,006       5 s     pass
fifo_1v1_request_plain_two_mem        117,262      183,438       4 s     pass
fifo_1v1_request_plain_core_mem       274,962      444,602       10 s    pass
fifo_1v1_fill_plain_two_mem           110,262      172,780       3 s     pass
fifo_1v1_fill_plain_two_core          126,158      196,634       5 s     pass
fifo_1v1_fill_plain_mem_core          269,868      435,792       11 s    pass
fifo_1v1_request_late_core            152,866      1,014,368     10 s    pass
fifo_1v1_request_late_mem             150,452      989,846       10 s    pass
fifo_1v1_fill_late_mem                142,592      945,926       9 s     pass
fifo_1v1_fill_late_core               150,588      994,148       10 s    pass
fifo_1v1_request_late_core_mem        2,098,276    11,918,310    27 s    fail, known miss
fifo_1v1_free_read_reset              7,134        51,775        1 s     fail, known miss (E-12)
====================================  ===========  ============  ======  ========================

The runs of the grade use any clock ratio below 2 (``PAIR_GAP`` 0) except
``fifo_request_core_mem_core`` (3, 800 ps), and those of release 1.1 use
``PAIR_GAP`` 7.

The script was seen to fail on a copy of the cycle model in which the walk
frees its entry while an append matches it (``invariant "waiter with no entry
busy" failed`` after 15 edges), on a missing model file and with rumur
missing.
