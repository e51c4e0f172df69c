Protocol models
===============

The pending-miss table, the cache rows and the two FIFOs are read by one part
of the block and written by another several cycles later, across two clock
domains. Two Murphi models check these rules before the RTL of ``pmt``,
``cache_bank``, ``rob`` and ``axi_rd_master`` is written. The message model
(``model/messages.m``) follows each request, response and fill as a message
through both domains and both resets. The cycle model (``model/pipeline.m``)
follows the core pipeline edge by edge, with every table it reads and writes.
Both are checked with the model checker rumur.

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

Directed tests
--------------

Each counterexample above becomes a bench test: the install sequence on one
set with an INVAL between the fill and the install (check that a lookup of X
after INVAL_BUSY reads 0 gets the new data), a mem reset while a request is
being written into the request FIFO (check one read per entry), and a core
reset right after the FIFOs resume.

Last run
--------

``make model`` on four threads:

===============  ===========  ============  ======  ======
Run              States       Rules fired   Time    Result
===============  ===========  ============  ======  ======
pipeline         5,559,021    20,275,380    64 s    pass
messages_core    2,340,716    12,367,556    36 s    pass
messages_mem     7,777,664    43,041,320    107 s   pass
messages_inval   34,216       98,432        1 s     pass
===============  ===========  ============  ======  ======

The script was seen to fail on a copy of the cycle model in which the walk
frees its entry while an append matches it (``invariant "waiter with no entry
busy" failed`` after 15 edges), on a missing model file and with rumur
missing.
