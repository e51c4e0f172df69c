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
holds the flush rules of release 1.1, the request and acknowledge of the
first grade patch, the reset views of the release 1.3 grade, and the same
views with the resets of release 1.4, which reach the logic only at edges of
its own clock. The flush model and the message model can also place a reset
within the setup window of an edge (see Setup-window rule). All three are
checked with the model checker rumur.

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
model lacks a constant that a run sets, when a model does not compile, when
a run finds an error or a deadlock, and when a run passes the time limit. The trace of a failing run is in
``build/model/NAME.log``.

The message model is run eight times. The script sets three constants:
``RUN_CASE`` picks the case (0 lookups with a core reset first, 1 lookups
with a mem reset first, 2 lookups and invalidates with a reset of either
domain first), ``RULES`` the resets (3 the release 1.3 grade, 4 release
1.4) and ``WINDOW`` the setup-window rule. In every case a reset of either
domain can assert in any state, with no bound on their number. The three
cases run once with the rules of release 1.3 and once with those of release
1.4 and the setup-window rule. Two more runs put the setup-window rule on
release 1.3, and both find a counterexample.

The FIFO flush model is run 30 times, and the script sets its constants for
each run: ``RULES`` (1 release 1.1, 2 the first grade patch, 3 the reset
views of release 1.3, 4 those of release 1.4), the clock order
(``WR_RUN``, ``RD_RUN``, ``PAIR_GAP``), ``LATE``, the resets of each domain
(``WR_RESETS``, ``RD_RESETS``, or ``ANY_RESETS`` for resets in any state
without a count), for rules 3 and 4 the counts ``HOLD`` and ``SETTLE``,
``HELD_STAGE`` and ``FAR_RESET``, and ``WINDOW``. Two runs of release 1.1
and one of each earlier grade patch find a counterexample, and so do the
setup-window runs of release 1.1 and of the release 1.3 grade, two each.
The script marks every one of them as a known miss of its release or as a
miss of an earlier patch, and they count as failed, so ``make model`` ends
with ``29 passed, 10 failed``.

Message model
-------------

The model holds one index, two PMT entries, two lookups in the ROB, FIFOs two
words deep with two-bit pointers, and two versions of the memory
contents. Its messages and states are:

* a lookup hits the cache line, joins a matching entry or allocates the lowest
  free entry, and is refused when none of these is possible (the credit rule);
* the issue arbiter writes ``{entry, index}`` into the request FIFO, the memory
  side moves it through the AR register, which keeps an address until
  ARREADY, to the hub, and the hub answers any outstanding read in any order,
  with OK or failed status and with the memory contents of any moment since
  it took the read;
* the fill engine takes one fill, installs it if it is installable and
  ``match(e)`` is still set, and walks the waiters one by one, while new
  lookups may still join the entry;
* software updates the memory and writes INVAL, which clears the cache line
  and ``match`` of the pending entry;
* a reset of either domain in any state, until inputs stop. A core reset
  drops the lookups, the PMT and the fill engine, and every request, read and
  fill then in flight belongs to an allocation that no longer exists. A mem
  reset drops the AR register and every read at the hub, which takes the same
  reset.

Each domain has one reset view, as ``reset_view`` gives it. The view rises
with the domain's synchronized reset, is settled from the 12th own edge after
the release, and falls at the 24th. The other domain takes it through one
two-flop synchronizer (``far_seen``) and one more register (``far_held``),
both cleared by its own reset. Each group of registers below takes the far
view at one local edge, and the model lets that edge come before or after
every other rule, so the far view can land on either side of each register.

=========================  ===========  ============================================
Registers                  Read         Effect while the far view is up
=========================  ===========  ============================================
drain start                far_seen     the memory side starts a drain, takes no
(``axi_rd_master``)                     request until it ends, and drops every read
                                        taken before it, which it still counts
FIFO sides                 far_held     no word moves, the pointer synchronizer is
                                        held cleared, and the pointer is cleared
PMT ``take`` and           far_held     no fill is taken and no request issued, and
``issued``                 (FIFO stop)  ``issued`` is cleared but for the entry
                                        being walked
=========================  ===========  ============================================

A FIFO side that its own view holds clears its pointer once the view is
settled.

The model counts no edges. It takes these facts from the counts of
``reset_view`` and the clock bound of the flush model (at most two core_clk
edges in a row, never two mem_clk edges in a row):

* The synchronized reset is low for at least two own edges, so a view
  settles at least 15 own edges after it rose and falls 11 own edges after
  it settled. There are at least seven mem_clk edges among 15 core_clk edges
  and at least five among 11, and at least ten core_clk edges among 11
  mem_clk edges. The far FIFO sides take a view within four of their edges
  (first flop one edge late, second flop, ``far_held``). So a view settles
  only once the far FIFO sides have taken it, unless the far domain is in
  reset or has just left it and its own view outlasts its synchronizer. A
  change of the far view that is on its way when a view settles reaches the
  FIFO sides before that view falls.
* ``far_held`` takes every value of ``far_seen``. A low pulse of the far view
  may pass the synchronizer unseen.
* A drain lasts at least one mem_clk edge, so the memory side's FIFO sides
  have taken the far view before it ends.
* The PMT keeps ``issued`` of the fill engine's entry until the engine is
  idle. After the walk has freed the entry, the install in flight ends within
  six core_clk edges, and the flush lasts as long as the far view, which is up
  for at least 26 edges of its clock. A later flush edge then clears the bit,
  so the model keeps it for the walk alone.

With ``RULES`` 4 (release 1.4) a reset asserts at the port first. From then
on the port gates hold fib_ready and rw_valid low in the core domain, or
ARVALID and RREADY in the memory domain, and the hub, which takes the same
reset, drops its reads. The rest of the domain runs until its logic takes
the reset, which the model lets happen at any later point. That step then
does what the port's assertion does with rules 3. In release 1.4 a reset
that falls in the setup window of an edge can hold the logic for one edge
alone, so a view settles at least 14 own edges after it rose. The view rises
just after an own edge, so those 14 core_clk edges still hold at least
seven mem_clk edges.

With ``WINDOW`` set and ``RULES`` 3, a reset can also assert within the
setup window of an edge at which a FIFO side of its domain moves: a request
write or a fill read for a core reset, a fill write or a request read for a
mem reset. The word being written is then written, left as it was or mixed,
and the binary pointer and its Gray register each step or stay. A word read
at that edge goes to a unit that the reset clears, so it is never
delivered. With rules 4 only the first flop of the assertion synchronizer
can take the port within a setup window, which moves the edge at which the
logic takes the reset and nothing else. This model lets that edge come at
any time already, so the rule adds no step there.

With ``HELD_STAGE`` false and ``FAR_RESET_VALUE`` true, the model takes the
first patch with reset views, in which the FIFOs and the units read
``far_seen`` and the own reset sets it (counts 16 and 8, whose spans of 11
and 7 own edges hold the three far edges that it needs). That patch fails
within a few hundred states. A lookup's request is written, the memory side
takes it into the AR register, and the core reset asserts. The core side
meets its clear term through the set ``far_seen`` and clears its write
pointer while the memory side still runs. The memory side's synchronizer
resolves the core view late, so it takes the cleared pointer first and
reads a slot that holds no word (``FIFO read of a word already read or
flushed``). The flush model finds the same fault and shows that it takes
more lag than the crossings' maximum delay allows (see Findings, Far view
set by the own reset). The stop and done flags of release 1.1, and with them
the constant ``DONE_AFTER_CLEAR`` of the finding Resume on a stale pointer,
left this model with the reset views. Earlier versions of
``model/messages.m`` hold them.

============================  ==================================================
Check                         Meaning
============================  ==================================================
one read per entry            the hub never takes a read for an ARID that is
                              outstanding
fill to its owner             a fill reaches only a busy, issued entry of the
                              same allocation (a ghost generation bit, which
                              a core reset marks as dropped)
fresh data                    a lookup placed after an invalidate took effect
                              never gets data read before the memory update, and
                              the cache line is never older than that update
failed read not installed     the zero word never enters the cache
no append to a failed entry   a lookup never joins an entry whose fill failed
FIFO read                     a side never reads a word that it has read, or
                              that a clear of both pointers has dropped
no mixed word                 no unit takes a FIFO word whose write a reset
                              split
FIFO depth                    a FIFO never holds more words than its depth
                              while both sides run
deadlock                      once inputs and resets stop, every state that is
                              not idle (no lookup, no entry busy, the core
                              ready, every FIFO side running) can move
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
no mixed word delivered                the read side never takes a word whose write
                                       a reset split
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

Reset views (rules 3)
~~~~~~~~~~~~~~~~~~~~~

Rules 3 follow ``reset_view`` and the grade's ``async_fifo`` register by
register. Each domain's view sets with its synchronized reset and falls at
the ``HOLD``-th own edge after the release, and ``settled`` is true from the
``SETTLE``-th edge on. The far view crosses through a two-flop synchronizer,
and with ``HELD_STAGE`` through one more register (``far_held``). The own
reset clears both at an edge, or sets them with ``FAR_RESET``. A side is held
while its own view or the far view that it takes is up. It then moves no
word, clears its pointer synchronizer at every edge, and clears its pointer
at every edge at which it takes the far view or is settled. Either view
crossing and either pointer crossing may resolve one edge late.
The own view holds the own side from the moment the reset asserts, and
ready and valid fall with the synchronized reset. A hold taken from a
registered copy of the reset one edge later is not modelled.

With ``ANY_RESETS`` set, a reset of either domain asserts and releases in
any state, as often as it likes, so one run covers every sequence of resets
(core, mem and core in a row, both at once, a reset during the hold of the
last). The clock order is that of the grade with ``PAIR_GAP`` 0, 2 and 1
for the request FIFO and 1 and 2 for the fill FIFO. The checks are those
of the table above, and ``make model`` runs both FIFOs as in the RTL
(``HOLD`` 24, ``SETTLE`` 12, ``HELD_STAGE`` set, ``FAR_RESET`` false). Both
decide with resets in any state. One more run keeps the first patch with
reset views (``HOLD`` 16, ``SETTLE`` 8, no ``far_held``, ``FAR_RESET``
true), which fails (see Findings).

The smallest counts that still decide, on both FIFOs with resets in any
state, are below. They were run by hand on three threads, each in less
than two minutes.

==========  ======  ======  ======================================================
HELD_STAGE  HOLD    SETTLE  Result
==========  ======  ======  ======================================================
set         24      12      holds (the RTL)
set         24      6       holds
set         24      5       a clear while the far side runs
set         13      12      holds
set         12      12      a side resumes without clearing its pointer
set         9       6       holds
set         8       6       a clear while the far side runs
not set     16      4       holds
not set     16      3       a clear while the far side runs
not set     7       4       holds
not set     6       4       a clear while the far side runs
==========  ======  ======  ======================================================

The bound follows from the clock order. A reset that asserts just before a
core_clk edge holds the own synchronizer in reset for that edge and the
next, so the own count first rises at the third edge and ``settled`` first
clears the pointer at edge ``SETTLE`` + 3. mem_clk may give only one edge
for every two core_clk edges, so that many core_clk edges hold at least
(``SETTLE`` + 2) / 2 mem_clk edges, rounded down. The memory side needs
three of them to take the view through a late two-flop synchronizer, and
four with ``far_held``, so ``SETTLE`` must be at least 4, or 6 with
``far_held``. Both FIFOs have a side on core_clk, so the bound is the same
for both. A mem reset gives a smaller one, since mem_clk never gives two
edges in a row.

``HOLD`` must exceed ``SETTLE``, or the view falls before the settled clear
and the side resumes without clearing its pointer. The view must also
hold the own side until the far side has cleared its pointer. After a core
reset the memory side takes the view at its fourth edge at the latest (one
edge late, two synchronizer flops and ``far_held``) and clears its pointer
at the fifth. Two core_clk edges may come before each mem_clk edge, so the
fifth mem_clk edge may follow the tenth core_clk edge, at which the view
falls for ``HOLD`` 8. ``HOLD`` must therefore be at least 9 with
``far_held``, and 7 without. The RTL's ``SETTLE`` of 12 is twice its bound,
and its ``HOLD`` of 24 is 11 edges above the 13 that ``SETTLE`` 12 needs.

Resets at local edges (rules 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rules 4 take the views and the FIFO of rules 3 with the reset synchronizer
of release 1.4. The port clears the two flops of ``reset_sync`` at once, and
the assertion synchronizer (``u_assert``) takes their output at the next two
edges. The FIFO sides, the view and its count therefore take the reset just
after an own edge, the second after the port falls (the third where its
first flop takes the fall late), and leave it two edges later than in rules
3. Nothing in the FIFO or the view sees the port between edges. The view
still sets from the domain's reset, which now changes only just after an
edge, so it rises together with the reset that the side's registers take.

The model does not follow the port through the four flops. A port that falls
between two edges holds the logic for at least two edges. One that falls
within the setup window of an edge, where the first flop of ``u_assert``
keeps its old value, and rises again before that edge holds it for one edge
alone. With ``WINDOW`` set, the reset that the logic takes can therefore be
any sequence over the own edges, and the model chooses it afresh at every
edge. This gives exactly the sequences that the four flops can give, and it
keeps the state space as small as that of rules 3. Without ``WINDOW`` the
model keeps each reset for at least two edges.

``make model`` runs both FIFOs with rules 4, the setup-window rule, the
counts of the RTL, late crossings and resets in any state
(``fifo_fix_request_any_resets``, ``fifo_fix_fill_any_resets``), and both
decide. After a one-edge reset, ``settled`` clears the pointer one edge
sooner after the view rises than in rules 3. The view now rises just after
an own edge, though, so the worst case of rules 3, a view that rises just
before two core_clk edges in a row, cannot occur, and the smallest counts
are those of rules 3. They were run by hand on both FIFOs with resets in
any state, late crossings and the setup-window rule:

======  ======  ============================================  =====================
HOLD    SETTLE  Result                                        States, request/fill
======  ======  ============================================  =====================
24      12      holds (the RTL)                               500,142 / 523,584
24      6       holds                                         423,014 / 428,172
24      5       a clear while the far side runs               (fails)
13      12      holds                                         392,310 / 415,922
12      12      a side resumes without clearing its pointer   (fails)
9       6       holds                                         279,822 / 285,488
8       6       a clear while the far side runs               (fails)
======  ======  ============================================  =====================

Setup-window rule
~~~~~~~~~~~~~~~~~

A reset port asserts asynchronously. In release 1.1 and the release 1.3
grade the logic takes it straight from the asynchronously cleared flop of
the reset synchronizer, so it reaches the enable or synchronous clear of
registers that it does not clear asynchronously. Falling within the setup
window of an edge, it leaves each such register old (the value without the
reset), new (the value with it) or, bit by bit, a mix of both.

With ``WINDOW`` set, a reset of either side may assert within the setup
window of an own edge, as one step with that edge. The port's asynchronous
effects (the reset synchronizer, and with rules 3 the view) take hold as
before. At the edge, each register group of the FIFO and the views that the
reset crossing check (*Reset crossing check*) lists for that reset takes its
old or its new value on its own, and the storage word being written is
written, left as it was, or mixed. A word left mixed is marked, and a read
of it fails the check ``no mixed word delivered``.

==============================  =================================================
Rules                           Register groups that resolve on their own
==============================  =================================================
1 (release 1.1)                 the storage word, the binary pointer, the Gray
                                pointer, ``stop``, ``done``, ``armed``, and the
                                synchronizer of the far reset in the own clock
3 (release 1.3 grade)           the storage word, the binary pointer, the Gray
                                pointer, the view's count, the far view
                                synchronizer, ``far_held``, and the pointer
                                synchronizer
4 (release 1.4)                 the first flop of ``u_assert``
==============================  =================================================

The cleared flag of release 1.1 takes no reset term, so it resolves the same
either way. The two flops of each synchronizer form one group, because the
reset clears both again at the next edge, before either is read. The Gray
pointer changes one bit per step, so old and new are its only values. A
binary pointer is taken as old or new as a whole, although its bits could
part. With rules 3 the side that takes the reset is held from then on and
clears that pointer before it moves again. Rules 2 take no setup-window
rule.

What the models leave out
-------------------------

* The message model counts no edges. It does not check the counts of
  ``reset_view``, which the flush model decides, nor the memory reset's
  third-edge rule: the core may take a fill up to the edge at which it takes
  the far view. It folds the PMT's request register into the write of the
  request FIFO, and the capture and check registers into the write of the
  fill FIFO, so a beat that the drain drops is dropped as it arrives. A
  pointer crossing gives the value before or after a change, never a mix of
  its bits. The model starts with both views down and both FIFOs empty, so
  power-up is not covered.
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
  and tells words apart by one bit. With resets in any state, those two
  words can still be written after any number of resets, but no word is
  written after the second. For rules 1 and 2 ``make model`` gives at most
  two resets in a run, except for one run with three, and the cases with
  more resets in Findings were run by hand. A reset after the first asserts
  only before the FIFO is quiet again, because one on a quiet FIFO repeats
  the first. The model lets one crossing into each side lag at a time, never
  gives a metastable pointer a value between old and new beyond the one-edge
  lag, and leaves out power-up and the units beside the FIFO, which read
  ``far_seen`` (the message model covers them). It counts edges, not time,
  so a late view may lag across several edges of the sending clock as long
  as the receiving side misses only one edge. The runs with free
  interleaving give one reset only, and rules 3 and 4 are not run with them,
  because their counts rest on the clock order.
* The setup-window rule covers the FIFO and the views. In the message model
  it covers the FIFO words and pointers, and the units of the resetting
  domain, which the reset clears at the next edge, are dropped with it. A
  unit register that the reset splits and that a far unit reads before that
  edge is not modelled. The release 1.1 setup-window runs use plain
  synchronizers and one reset of the write side. With a reset of the read
  side they hold on both FIFOs (by hand, 28,304 and 27,830 states).
* Rules 4 take the port gates as the interface states them. Between the fall
  of a port and the edge at which the logic takes the reset, a unit can take
  a descriptor, a beat or a result that the port showed as refused. The
  message model blocks those handshakes and has the hub drop its reads as
  the port falls, which holds only while every neighbour takes the same
  reset (*Adjacency resolver integration*, "Resets"). A hub output that
  changes with its own reset inside the block's setup window is not
  modelled. The flush model has no ports.
* Whether the view's asynchronous set, which now follows an edge of
  ``u_assert``, reaches the FIFO registers before their next edge is a
  timing question that neither model covers.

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

**Far view set by the own reset** (run ``fifo_views_far_set_request``, the
first patch with reset views). The own reset set the far view, so a side
took itself as seeing the far side held from the first edge of its reset
and cleared its pointer at the second, before the far side had seen the
reset. The trace on the request FIFO: one word is written, the core reset
asserts and its view is late into the memory side, the core side clears its
write pointer at its second edge, the memory side takes the cleared pointer
at its next edge while still missing the view, and two edges later it reads
the word and then the slot after it, which holds no word (``word read twice
or after its flush``, 28,090 states with the clear check taken out). With
the check in, the run fails on the clear within a second. The late view has to lag across
two core_clk edges for this, which is more than the crossings' maximum
delay allows, but the fix costs nothing: the own reset clears the far view,
so that only the settled count clears the pointer of a side in its own
reset. The unit bench shows the read twice with the view 4 ns late.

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

**Request and acknowledge of the first grade patch.** The first version of
``grade/40_async_fifo.patch`` took new flush rules on top of release 1.1,
with the ports of release 1.1 and no other RTL file changed. A reset of either domain makes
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
cases:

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
for the old request as the answer to the new one. The grade therefore
replaced the handshake with the reset views of rules 3.

**Reset views of the grade** (runs ``fifo_views_request_any_resets`` and
``fifo_views_fill_any_resets``). With the far view cleared by the own reset,
the grade's FIFO decides on both FIFOs with resets of either domain in any
state, late crossings and the counts of the RTL. No handshake state
outlives a reset, so the cases of the first grade patch above cannot
happen. The margins of the counts are given in Reset views above.

**A reset in the setup window of a push** (design review RC-1, runs
``fifo_views_window_fill``, ``fifo_views_window_request``,
``messages_window_fill`` and ``messages_window_request`` on the release 1.3
grade, ``fifo_1v1_window_fill`` and ``fifo_1v1_window_request`` on release
1.1). In the release 1.3 grade, a memory reset asserts within the setup
window of the memory edge at which the fill FIFO takes its first word. The
storage word ends mixed while the binary and Gray pointers step. The core
side takes the new Gray pointer through its synchronizer at its first two
edges, and at its third, one edge before ``far_held`` holds it, it reads the
mixed word (``mixed word delivered``, 64,442 states). On the request FIFO a
core reset splits a request in the same way, and the memory side reads it
at its third edge (150,373 states). With the word left unwritten instead,
the read side takes the stale content of the slot. In the message model a
lookup misses, its read returns, and the memory reset splits the fill as it
is written. The core takes it into the fill engine, which would install it
and give it to the waiting lookup (419 states). A request split by a core
reset enters the AR register and goes to the hub with a mixed ARID and
address (121 states). Release 1.1 fails in the same way with plain
synchronizers and one reset of the write side, because its read side runs
until its synchronizer of the far reset has passed the reset, and it reads
the mixed word at its third edge (4,570 states on the fill FIFO, 5,482 on
the request FIFO).

**Resets at local edges** (release 1.4, runs ``fifo_fix_request_any_resets``,
``fifo_fix_fill_any_resets``, ``messages_fix_core``, ``messages_fix_mem``
and ``messages_fix_inval``). With the reset taken from ``u_assert``, no word
or pointer of a FIFO can split, and the setup-window rule leaves only the
edge at which the logic takes the reset, one edge late or held for one edge
alone. The flush model decides both FIFOs with resets in any state, late
crossings and the counts of the RTL, and the message model decides its three
cases with the port gates closing as the port falls. The counts of release
1.3 hold unchanged, with the same margins (see Resets at local edges
above).

Known misses of release 1.1: ``fifo_1v1_request_late_core_mem``,
``fifo_1v1_free_read_reset``, ``fifo_1v1_window_fill`` and
``fifo_1v1_window_request`` in ``make model``, and the unit bench runs
``fifo_1v1_late_pairs_request_mem_core``, ``fifo_1v1_late_triples_request``
and ``fifo_1v1_skewed_read_resets``. Release 1.1 stays as released, and
release 1.4 carries the fixes. Known misses of the release 1.3 grade:
``fifo_views_window_fill``, ``fifo_views_window_request``,
``messages_window_fill`` and ``messages_window_request``. The runs
``fifo_request_core_mem_core`` and ``fifo_views_far_set_request`` keep the
counterexamples of the two earlier grade patches, and fail as listed.
Nothing is open in release 1.4.

Directed tests
--------------

Each counterexample above becomes a bench test: the install sequence on one
set with an INVAL between the fill and the install (check that a lookup of X
after INVAL_BUSY reads 0 gets the new data), a mem reset while a request is
being written into the request FIFO (check one read per entry), and a core
reset right after the FIFOs resume. The setup-window counterexamples have no
bench test, because a simulation without delays cannot place a reset within
a setup window. The reset crossing check shows their structure instead
(*Reset crossing check*).

The FIFO unit bench (``tests/units/run.sh``) runs each case on the FIFO of
release 1.1 (the release's patch on the frozen RTL) at a core period of
889 ps, and on the grade's FIFO with a ``reset_view`` on each side at
800 ps, with mem_clk at 1.000 ns. The grade's sources are patched as for
the grade's build. It tells
each word by a sequence number and checks the rules of the table above at
the ports: no word twice or out of order, no dropped word read, no word lost
unless dropped, every flush ends and traffic resumes. Built with
``SKEWED_SYNC``, the bench puts in its own synchronizer, which takes the
input of a named crossing a fixed time late, or, with ``RANDOM_LATE``, takes
every change of every crossing late by a random time of up to one period of
its own clock. Every case also checks that no control output (ready, valid,
stop, and on the grade the views, ``far_seen`` and ``far_held``) is unknown
at any edge after both power-up resets have ended. The script prints one
line per run and ends with ``N passed, N failed``. It fails on a failure
that is not listed, and on a listed failure that passes.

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
late triples                           600 runs of a core, a mem and a core   fail           pass
                                       reset, each 1.5 to 34 ns after the
                                       last, late synchronizers, request
                                       FIFO
late sequences                         600 runs of each of core, mem, core;   pass (10)      pass (10)
                                       mem, core, mem; three resets of both
                                       at once; five alternating; and five
                                       mixed with resets of both, each 1.5
                                       to 34 ns after the last, late
                                       synchronizers, both FIFOs
late resets                            600 short resets of one domain with    pass (4)       pass (4)
                                       late synchronizers, both FIFOs
skewed read resets                     600 short read side resets, read       fail           pass
                                       clock 2.966 ns against 1.316 ns, the
                                       far flush flag into the read side
                                       2.9 ns late (E-12)
skewed write resets                    600 short write side resets, the far   pass (2)       pass (2)
                                       reset view into the read side 4 ns
                                       late, both FIFOs (the far view set
                                       by the own reset)
power-up                               each port low for less than one        pass (8)       pass (8)
                                       cycle of its clock from power-up,
                                       four-state, four seeds, both FIFOs
=====================================  =====================================  =============  ==========

On release 1.1, ``fifo_1v1_late_pairs_request_mem_core`` reads request 2500
again after 2502, at the 84th pair (a mem reset, then a core reset during its
flush), ``fifo_1v1_late_triples_request`` reads request 14809 again after
14813 and loses 14815, and ``fifo_1v1_skewed_read_resets`` reads 8 words
after the flush that drops them. All three pass on the grade. On the first
patch with reset views, which set the far view in the own reset,
``fifo_1g25_skewed_write_resets_request`` read words twice (word 65 after
68 at 170 ns, and more after it).

Last run
--------

``model/run_models.sh`` on four threads took 2,242 s in all, with every
model as it stands now, on a machine that other jobs loaded at the same
time. A failing run stops at its first error, and the states that it
explored before then vary from run to run with the order of the threads.

======================================  ===========  ============  ======  =====================================
Run                                     States       Rules fired   Time    Result
======================================  ===========  ============  ======  =====================================
pipeline                                5,559,021    20,275,380    66 s    pass
messages_core                           110,114      440,638       1 s     pass
messages_mem                            192,487      784,080       2 s     pass
messages_inval                          1,967,046    8,415,555     24 s    pass
messages_fix_core                       327,400      1,354,596     4 s     pass
messages_fix_mem                        456,425      1,909,846     5 s     pass
messages_fix_inval                      4,596,148    20,131,929    49 s    pass
messages_window_fill                    419          890           0 s     fail, known miss of release 1.3, RC-1
messages_window_request                 121          178           0 s     fail, known miss of release 1.3
fifo_views_request_any_resets           1,357,848    9,919,108     72 s    pass
fifo_views_fill_any_resets              1,413,376    10,305,992    76 s    pass
fifo_fix_request_any_resets             500,142      3,661,010     49 s    pass
fifo_fix_fill_any_resets                523,584      3,831,878     53 s    pass
fifo_views_window_fill                  64,442       1,550,647     19 s    fail, known miss of release 1.3, RC-1
fifo_views_window_request               150,373      3,789,421     50 s    fail, known miss of release 1.3
fifo_views_far_set_request              910          2,828         0 s     fail, miss of the first reset view patch
fifo_request_two_core                   461,826      3,045,784     55 s    pass
fifo_request_two_mem                    472,578      3,169,992     47 s    pass
fifo_request_core_mem                   1,115,318    7,391,328     137 s   pass
fifo_fill_two_mem                       367,716      2,460,378     47 s    pass
fifo_fill_two_core                      551,088      3,643,932     79 s    pass
fifo_fill_mem_core                      1,103,752    7,300,616     140 s   pass
fifo_free_write_reset                   42,714       390,714       6 s     pass
fifo_free_read_reset                    46,474       424,194       5 s     pass
fifo_request_core_mem_core              7,689,540    48,237,058    122 s   fail, miss of the first grade patch
fifo_1v1_request_plain_two_core         123,270      192,006       7 s     pass
fifo_1v1_request_plain_two_mem          117,262      183,438       6 s     pass
fifo_1v1_request_plain_core_mem         274,962      444,602       17 s    pass
fifo_1v1_fill_plain_two_mem             110,262      172,780       6 s     pass
fifo_1v1_fill_plain_two_core            126,158      196,634       7 s     pass
fifo_1v1_fill_plain_mem_core            269,868      435,792       15 s    pass
fifo_1v1_request_late_core              152,866      1,014,368     12 s    pass
fifo_1v1_request_late_mem               150,452      989,846       12 s    pass
fifo_1v1_fill_late_mem                  142,592      945,926       10 s    pass
fifo_1v1_fill_late_core                 150,588      994,148       12 s    pass
fifo_1v1_request_late_core_mem          2,612,606    14,827,574    40 s    fail, known miss of release 1.1
fifo_1v1_free_read_reset                14,708       137,904       0 s     fail, known miss of release 1.1, E-12
fifo_1v1_window_fill                    4,570        9,482         0 s     fail, known miss of release 1.1
fifo_1v1_window_request                 5,482        10,690        0 s     fail, known miss of release 1.1
======================================  ===========  ============  ======  =====================================

The runs of the grades use any clock ratio below 2 (``PAIR_GAP`` 0) except
``fifo_request_core_mem_core`` (3, 800 ps), and those of release 1.1 use
``PAIR_GAP`` 7.

The script was seen to fail on a copy of the cycle model in which the walk
frees its entry while an append matches it (``invariant "waiter with no entry
busy" failed`` after 15 edges), on a missing model file, on a flush model
without the constant ``WINDOW`` and with rumur missing. The message model
was seen to fail on a copy in which the memory side's drain start can miss
the far view that its FIFO sides take (``fill for an entry that did not
ask``, 15,299 states), and with the first patch with reset views (``FIFO
read of a word already read or flushed``), also with the rules of release
1.4 (2,002 states). The flush model with the rules
of release 1.4 was seen to fail with a view of 12 edges (``side resumes
without clearing its pointer``, 10,003 states). The check ``mixed word
delivered`` fails in every setup-window run of release 1.1 and of the
release 1.3 grade.
