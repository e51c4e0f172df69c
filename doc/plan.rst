Adjacency resolver specification
================================

The adjacency resolver takes one forwarding descriptor per core cycle from the
FIB stage, finds the 128-bit adjacency of its 20-bit index, and hands the
handle and adjacency to the rewrite stage in the order in which the
descriptors arrived. Adjacencies live in a 1M-entry table in HBM. A 2,048-entry
cache serves hits at one per cycle, and a pending-miss table (PMT) keeps at
most one memory read in flight per distinct missing index. The block is one
flat level, ``adj_resolver``, in ASAP7, one instance in each of the 24
packet-processing slices of the router.

The pins and registers are specified in *Adjacency resolver interface*. This
page gives the function behind them, the clocking and test scheme, the
floorplan, and the sizes and margins that follow.

Units
-----

==================  ======  ============================================================
Unit                Domain  Job
==================  ======  ============================================================
``ingress_seq``     core    input skid buffer, order numbers, the pipeline slot rules,
                            PMT credit, insertion of fill and invalidate operations,
                            tag sweep after reset
``cache_bank`` x4   core    tag and data macros of one bank, tag compare, way select,
                            128-bit way mux, row read-modify-write
``pmt``             core    CAM on the index, match-to-allocate, context memory, issue
                            arbiter, fill walk
``rob``             core    handle and adjacency register files, valid bits, in-order
                            head, output skid buffer
``stat_counters``   core    hit, miss, coalesce, corrected and uncorrectable counters,
                            snapshot
``axi_rd_master``   mem     AR issue, R capture, SEC-DED check, read tracking and drain
``secded_dec``      mem     (137,128) decoder
``async_fifo`` x2   both    request FIFO (core to mem) and fill FIFO (mem to core)
``ahb_regs``        hclk    AHB-Lite slave, CTRL, INVAL, STATUS, counter windows
``occ`` x2          PLL     clock controllers A (core) and B (mem)
wrappers                    ``sram_sp``, ``sram_2p``, ``clock_gate``, ``clock_mux``,
                            ``sync_2ff``, ``reset_sync``
==================  ======  ============================================================

Memories, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers. The macros are:

==========================  =====  ==================  ============  ==========================
Use                         Count  Macro               Size (um)     Place
==========================  =====  ==================  ============  ==========================
data, 256 sets x 2 ways     4      fakeram7_256x256    33.25 x 84.0  north edge, upright
tags                        4      fakeram7_256x32     8.36 x 42.0   between the data macros
                                                                     of a bank pair
ROB handle, adj low, high   3      fakeregfile_128x64  8.36 x 33.6   east end
context links               1      fakeregfile_128x64  8.36 x 33.6   beside the PMT
==========================  =====  ==================  ============  ==========================

Every macro has only a typical timing view, so timing derates it by 10% and
every figure that rests on it is an estimate. The fakeram macros read and write
at the rising edge of ``clk``; ``rd_out`` is valid 218 ps after the edge and
holds until the next access. A write replaces the whole row. The register file
has separate read and write clocks (both ``core_clk`` here); a read and a write
of one address at the same edge give undefined read data, so the design never
does that.

Index mapping and cache rows
----------------------------

bank = index[1:0], set = index[9:2], tag = index[19:10].

A data row holds way 0 in bits 127:0 and way 1 in bits 255:128. A tag row
holds ``{victim, valid1, tag1[9:0], valid0, tag0[9:0]}`` in bits 22:0; bits
31:23 are written 0. A lookup hits when a valid way's tag equals the index's
tag. Both ways never hold one tag valid at once.

A fill takes, in this order, the way that already holds its tag valid, an
invalid way (way 0 first), or the victim way. It then sets the victim bit to
the way that it did not fill. An invalidate clears the valid bit of the way
that holds the tag and leaves the victim bit alone. Hits write nothing.

Pipeline
--------

Every lookup, fill install and invalidate is an *operation* that the
sequencer places into one pipeline, at most one per cycle. Edges are counted
from the FIB handshake (edge 0) for a lookup that is not held back.

=====  =========  ==========  ===================================================
Edge   Stage      Place       Work
=====  =========  ==========  ===================================================
0      entry      west edge   descriptor into the input register
1      sequence   west        operation register S1: kind, index, order number,
                              handle; one copy of the index per bank pair and
                              one for the PMT
2      array      banks       tag and data macros of the bank capture the set
                              (S1 drives the macro pins); handle written to the
                              ROB handle file at the order number
3      compare    each bank   tag compare, way select, 128-bit way mux, result
                              registered beside the bank (S3)
4      resolve    centre      hit: data into the resolve register toward the ROB;
                              miss: PMT match-to-allocate and context write;
                              fill and invalidate: row write into the bank
5      retire     east        adjacency written to the ROB at the order number,
                              valid bit set
6      head       east        head entry read from the three ROB files
7      output     east edge   output register loaded, rw_valid high
8      exit       east edge   rw handshake
=====  =========  ==========  ===================================================

Hit latency is therefore 8 cycles against a limit of 9. Nothing stalls after
the sequence stage, so the latency is fixed. No stage can be added without
removing one.

For an operation placed in S1 at edge s: its bank is read at s+1, the compare
result is registered at s+2, and a fill or invalidate writes its row at s+3.
The resolve register of a lookup is loaded at s+3 and written to the ROB at s+4.

Sequencer rules
~~~~~~~~~~~~~~~

The sequencer is the only arbiter. At each edge it places at most one
operation, chosen in this order of priority: tag sweep (after reset), fill
install, invalidate, lookup. It places a lookup (the oldest descriptor in the
input skid buffer) only when all of these hold:

* the core domain is out of reset and the tag sweep has ended;
* the ROB has a free order number. The ROB counts the lookups between
  sequence and exit and sends the number of free order numbers, held at 3
  (``order_room``, two bits), registered in the ROB and again in the
  sequencer on its way across the block. The count has not yet seen the
  lookups placed at the last two edges (those in S1 and S2), so the
  sequencer places a lookup only while ``order_room`` exceeds them. Exactly
  128 lookups can be between sequence and exit, and the check adds no stage
  to the hit pipeline;
* the PMT has more free entries than lookups in S1, S2 and S3, so that every
  lookup in flight can allocate an entry if it misses;
* the fill walk is not asking for a ROB write slot (it asks only in the cycle
  in which it has a waiter to write, not in its link cycle);
* no read-modify-write on the same bank was placed two edges earlier (its row
  write would meet the lookup's read).

It places a fill install or an invalidate on bank b only when no other fill or
invalidate was placed on bank b at either of the two edges before. A
read-modify-write therefore reads its row after every earlier one on that bank
has written it (DR-2). A lookup placed one edge after a read-modify-write on
its bank reads the row before the write. That is allowed, because the PMT
covers it (below).

fib_ready is registered. It is high when the input skid buffer (two entries)
will have a free entry after the current edge, counting the descriptor that
may be taken and the one that may be sequenced, and it is gated by the core
domain's synchronized reset.

Pending-miss table
------------------

The PMT has ``PMT_ENTRIES`` entries (48, see Sizes). Each entry
holds a busy bit, a match bit, the index, an issued bit, and the head and tail
order numbers of its list of waiting lookups. The context memory, addressed by
order number, holds the link from each waiter to the next.

Resolve
~~~~~~~

At edge s+3 the operation in S3 resolves against the PMT, comparing its index
with every entry whose match bit is set. An allocation made at edge s+2 is
compared too, which is the one-cycle loop.

* A lookup that hit: written to the ROB at s+4, counted as HIT.
* A lookup that missed and matches entry e: appended. The context memory gets
  ``context[tail(e)] = order`` and tail(e) becomes the order, both at s+3.
  Counted as COAL.
* A lookup that missed and matches nothing: takes the free entry with the
  lowest number, with busy and match set, issued clear, and head and tail equal
  to its order. Counted as MISS. The credit rule guarantees a free entry.
* An invalidate that matches entry e: clears match(e). The entry goes on with
  the waiters it has and installs nothing (DR-1).

At most one entry matches an index, because an entry is allocated only when
none matches.

Issue
~~~~~

Each cycle the issue arbiter picks the lowest-numbered entry that is busy and
not issued, writes ``{entry, index}`` into the request FIFO if it has room, and
sets issued. The memory side reads with ARID = entry and ARADDR = index x 16.

Fill and walk
~~~~~~~~~~~~~

The fill engine takes one fill at a time from the fill FIFO, as
``{entry, data, status}`` with status OK, CORRECTED, UNCORRECTABLE or ERROR. A
fill for an entry that is not busy and issued is dropped. On taking fill e:

* the data buffer is loaded with the data, or with zero if the status is
  UNCORRECTABLE or ERROR; CORRECTED and UNCORRECTABLE counters count it
  (ERROR counts as UNCORRECTABLE);
* the fill is *installable* if its status is OK or CORRECTED, match(e) is set
  and not cleared by an invalidate at that same edge, and CACHE_EN is 1
  (RF-2). If it is not installable, match(e) is cleared at once, so
  that later lookups of the index allocate a new entry and read again;
* if it is installable, the engine asks the sequencer for a fill install
  operation and sets the entry's install flag. The operation writes the row at
  s+3 only if the install flag is still set then, and clears match(e) and the
  flag at s+4. An invalidate of e clears the flag with match(e), so a cleared
  entry installs nothing, and the s+4 clear acts only while the flag is set, so
  it cannot touch an entry that was freed and reallocated. A
  lookup that read the set before the row write resolves at s+4 at the latest,
  so it still finds the entry and joins it rather than issuing a second read
  (DR-3).

The walk delivers the data buffer to each waiter from head to tail. A step for
waiter *cur* writes the ROB adjacency at cur, at an edge at which the resolve
register does not write the ROB, and at that same edge:

* if cur is not tail(e), it reads ``context[cur]``, and cur takes the read
  value at the next edge;
* if cur is tail(e) and a lookup at resolve is appended to e at this edge, cur
  takes the appended order number at the next edge (the append wins);
* if cur is tail(e), nothing is appended and match(e) is clear, entry e is
  freed. If match(e) is still set (the install operation has not passed s+4),
  the walk waits at the tail, takes an append if one comes, and frees the
  entry once match(e) has cleared. Freeing earlier would lose the install or
  let a reallocated entry install the wrong line.

A step therefore takes two cycles. While the walk has a waiter ready, the
sequencer places no lookup, so the ROB port is free from four edges later at
the latest. The fill engine takes the next fill only when the walk has ended
and the install operation, if any, has cleared match(e).

Invalidates, appends and the walk are bounded: an entry can be appended to only
while match(e) is set, and match(e) is cleared at the start of the walk or four
edges after the install operation was placed. A busy index whose read failed
therefore gets a fresh read after the failure rather than joining the failed
one indefinitely.

ROB
---

The ROB allocates order numbers 0 to 127 in turn at the sequence stage. The
handle file is written at s+1, the adjacency files (low and high halves) at
s+4 or by the walk, and a valid bit is set with each adjacency write. The head
logic reads the head entry from all three files when its valid bit is set and
the output buffer will have room, clears the valid bit and advances the head.
The data lands in a three-entry output buffer whose first entry drives the
rw ports; the third entry covers the read in flight when rw_ready falls, so
rw_ready has no combinational path to the register files.

Memory side
-----------

``axi_rd_master`` takes a request from the request FIFO into the AR register,
holds it until ARREADY, and counts reads outstanding. R beats are registered
at the pins, checked by ``secded_dec`` in the next cycle, and written as
``{entry, data, status}`` into the fill FIFO. axi_rready is a register, high only
while the capture and check registers are empty and the fill FIFO has room, so
the memory side takes at most one beat every four cycles. That is far above the
one read per 12.5 ns that 80 M/s needs. Data of an uncorrectable beat or an
error response is zeroed here.

After a core reset the memory side takes no new request until every read
issued before the reset has returned and been dropped.

FIFOs
-----

Both FIFOs are four entries deep, with flop storage, Gray-coded pointers and
two-flop synchronizers. Each side *stops* (takes and gives nothing) when it
sees either domain in reset: its own through its synchronized reset, the far
one through a two-flop synchronizer of the far domain's synchronized reset,
asserted and released on its own edge. A side clears its pointer only after it
has seen the far side stopped, and resumes only after its cause has gone and it
has seen the far side's pointer cleared. No live unit therefore samples a
pointer while it changes for a reset.

=========  ==========================================  ========================================
Signal     Rises when                                  Falls when
=========  ==========================================  ========================================
stop       own or far domain seen in reset             cause gone and done
done       stop, far side seen stopped, and the        far side seen running again, or stop
           pointer cleared at the edge before          rises again
=========  ==========================================  ========================================

A side leaves stop when its cause has gone and it has seen the far side's done.
It keeps done until it sees the far side leave stop, so that the far side
cannot miss it. A side also stops when it sees the far side stopped while its
own done is low. That covers a far reset shorter than two cycles of this side's
clock, which its synchronizer may not catch.

Done rises one edge after the first clear, so that the cleared pointer reaches
the far side's synchronizer no later than the done flag. Raising both at one
edge let the far side resume on its old view of the pointer and read a flushed
word again (found by the message model).

A reset that asserts again while either FIFO is still in its flush can let a
side clear its pointer on a stale view of the far side's stop while the far
side runs. A reset of the core or memory domain must therefore not assert
again until STATUS shows CORE_READY and MEM_READY high. The models assume this
rule. In release 1.0 two short memory resets about 6.5 ns apart also let both
sides resume on done flags raised before the second reset, so that an entry
was issued twice.

From release 1.1 on, each side clears done at every edge at which it sees a
reset, and has an *armed* flag, which it clears when it sees a reset while the
far done is high and sets again once it sees the far done low. A side clears
its pointer and leaves stop only while armed, and the far side takes a
disarmed view, through a two-flop synchronizer, as a reset. A second reset at
any step of a flush then restarts the flush on both sides. The rule above
still stands, because the message model has not proven the restart.

Resets of one domain
--------------------

========  ===========================================================================
Domain    Effect of its reset alone
========  ===========================================================================
core      Lookups in flight and results not yet taken are dropped, the PMT is
          emptied and both FIFOs are flushed. The memory side drains the reads
          that it issued before and drops their data. After the reset the sequencer
          clears every tag row (256 cycles, four banks at once) and then raises
          fib_ready. A pending invalidate is reported done to the register file.
mem       ARVALID and RREADY fall at once. Both FIFOs are flushed. Every PMT entry
          whose read was issued and whose fill has not been taken is issued again
          once the FIFOs run.
hclk      The registers return to their reset values and the transfer on the bus
          ends with ERROR. An invalidate already passed to the core completes there;
          from release 1.1 on, so does every INVAL write that ended OKAY.
========  ===========================================================================

Each domain's reset is synchronized by ``reset_sync`` (asynchronous assertion,
release after two edges). Registers take it synchronously, because no ASAP7
scan flop has an asynchronous reset. Every ready and valid output is ANDed with
the synchronized reset so that it falls as the reset asserts.

Crossings
---------

=============================  ==========  =========================================
Signal                         From, to    Scheme
=============================  ==========  =========================================
FIFO Gray pointers             both ways   two-flop synchronizer; data words qualified
FIFO stop, done, armed flags   both ways   two-flop synchronizer (armed from release 1.1;
                                           not in the 1.25 GHz grade)
far domain's reset             both ways   two-flop synchronizer of the synchronized reset;
                                           in the 1.25 GHz grade, of the far reset view
CTRL bits                      hclk, core  two-flop synchronizer, static between writes
invalidate request and index   hclk, core  four-phase request and acknowledge; index
                                           held while the request is high
counter snapshot               both ways   four-phase request and acknowledge; snapshot
                                           held while the acknowledge is high, and
                                           from release 1.5 through a core reset
                                           while the request is seen (RF-3, RF-4)
core and mem ready for STATUS  to hclk     two-flop synchronizer
=============================  ==========  =========================================

Clock controllers
-----------------

Each controller (``occ``) sits between its PLL clock and its domain's tree.

* A glitch-free mux chooses between the PLL clock and the test clock. Its
  select is test_mode alone, which changes only with both clocks' gates closed
  on the test side (see the protocol). Each side has a two-flop enable chain
  on its own clock, which waits for the other side's enable to fall, and a
  clock gate. The test side's enable flops are cleared asynchronously while
  test_mode is 0 and the domain's reset port is low, so a controller that
  powers up with the test side enabled still starts its PLL clock.
* On the test side a plain mux, selected by scan_en, chooses scan_clk (shift)
  or the pulse gate (capture). The pulse gate is a clock gate on the PLL clock
  whose test enable is tied low, so that only the pulse counter opens it
  (DR-6).
* The pulse counter runs on the PLL clock. It synchronizes scan_en through two
  flops, and after scan_en has been seen high and then low it opens the gate
  for exactly one PLL cycle (pulses input 0) or two (input 1), then closes it
  until scan_en has been seen high and low again. It is held idle while
  test_mode is 0.

The hclk test mux selects scan_clk while test_mode is 1, and hclk otherwise.

Test protocol
~~~~~~~~~~~~~

=======================================================  ==========================
Rule                                                     Minimum
=======================================================  ==========================
scan_en changes only while scan_clk is low               --
scan_en low before the first capture pulse is expected   16 PLL cycles (the pulses
                                                         follow 3 to 5 cycles after
                                                         the fall)
scan_en high again after the last capture pulse          4 PLL cycles
test_mode changes only while scan_clk is low and         20 PLL cycles with scan_en 1
scan_en is 1 (shift), with scan_clk stopped              and scan_clk stopped
scan_clk pulses after test_mode rises before the         4
first shift clock is relied on
scan_clk pulses with scan_en 1 after test_mode falls,    2 (or a reset of the
before the PLL clock is relied on                        domain instead)
=======================================================  ==========================

The test side of the glitch-free mux lets go only on an edge of its own clock
or through the domain's reset, so leaving test mode needs the two scan_clk
pulses or the reset named in the last row.

Modes
~~~~~

=========  =========  =======  ===============================================
Mode       test_mode  scan_en  Clocks at the registers
=========  =========  =======  ===============================================
func       0          0        core_clk, mem_clk, hclk
shift      1          1        scan_clk everywhere; the controllers' own flops
                               stay on their PLL clocks
capture    1          0        one or two PLL pulses from each controller; the
                               hclk domain on scan_clk
=========  =========  =======  ===============================================

In shift and capture the reset synchronizers are bypassed, so the reset ports
drive the registers' resets directly; hold them high.

Scan
----

Every functional flop becomes a scan flop (SDFH) after the floorplan, and is
stitched by location after global placement into at most 24 chains of at most
700 flops, each in one domain. A flop stays plain by its function: it has an
asynchronous set or clear, it is a stage of a synchronizer wrapper, or it
drives a clock (the controllers' flops). The wrapper stages are found from
the RTL hierarchy by wrapper and width (``scripts/sync_stages.py``), not by
instance name. The scan check lists the plain flops with their reason and
fails on any other flop off the chains. The scan ports stand in the RTL, with
scan_out driven low, and the flow connects them.

Floorplan
---------

The outline is 5:1 with its long edges north and south, between the memory hub
(south) and the counters block (north). The macros stand upright, because the
pins of every kit macro are 0.024 um squares on M4 at the macro's west edge,
with the macro's own M4 supply stripe 0.024 um behind each one. Only an M4 wire
that runs along M4's preferred (east-west) direction can enter such a pin
without breaking the end-of-line rules, so a macro turned by 90 degrees has no
access point at all (see *First floorplan* and *Macro pin access* in runs/).

The core is therefore the lowest whole number of rows that holds an upright
84 um data macro, 312 rows or 84.24 um, and the die is 5:1 round it with a
1.08 um margin:

========  ===================  ==========
Outline   Width x height (um)  Area (um2)
========  ===================  ==========
die       432.00 x 86.40       37,325
core      429.84 x 84.24       36,210
========  ===================  ==========

The four data macros line the north edge in two bank pairs, west and east of
the centre. In each pair the two data macros face one another across their
pin channels (the western one mirrored), and the two tag macros stand back to
back between the channels, flush with the north edge, each facing its own
bank. The centre holds the PMT with the context register file beside the
third data macro, and the AHB pins enter from the north between the second and
third data macro. The three ROB register files stand in two columns at the
east end beside the output pins. A 20 um band at the west edge takes the input
skid buffer beside the FIB pins.

=================  =======  ============================================
Interface          Edge     Pins
=================  =======  ============================================
FIB input          west     86
rewrite output     east     194
AXI read           south    193, centre
AHB-Lite           north    86, between the second and third data macro
clocks, resets     south    centre
test               south    centre
=================  =======  ============================================

The upright data macros span the whole height of the core, so signals that
cross a bank pair do so on M6 above the macros, with no buffer there.
Controller A sits at the centre, so that its tree reaches both ends within
350 ps. Controller B and the memory side sit at the south centre beside the
AXI pins. Signals route on M2 to M7; M8 and M9 carry power only, with M1 and M2
rails and straps on M5 to M7 between them. The macros' M4 supply stripes run
east to west and are joined from the M5 straps of their own grids.

Power grid
~~~~~~~~~~

The grid runs from the M1 and M2 rails to a mesh on M8 and M9, which carry
nothing but power. M5 to M7 carry signals too, so they hold power only where
the current needs it: a sparse core grid for the cells, and a grid of its own
over each macro class that stacks M5, M6 and M7 straps over the macro's M4
supply stripes and lands them on the M8 mesh. Above M2 every strap is a VDD
and VSS pair.

=====  ==========  ==========  ==================================================
Layer  Width (um)  Pitch (um)  Where
=====  ==========  ==========  ==================================================
M1/M2  0.018       0.54        rails on every row
M5     0.12        5.4         core
M5     0.12        2.7         over every macro (3 pairs on an 8.36 um macro)
M6     0.288       10.32       9 pairs, the outer ones 0.5 um inside the core
M6     0.288       5.4         over the register files and tag macros
M7     0.544       21.6        core
M7     0.544       4.18        over the register files and tag macros (2 pairs)
M7     0.544       10.8        over the data macros
M8     1.6         9.78        9 pairs, the outer ones 0.6 um inside the core
M9     1.6         10.596      41 pairs, the outer ones 0.6 um inside the core
=====  ==========  ==========  ==================================================

The core M6, M8 and M9 pitches follow from the core size, so that the first
and last pair stand just inside its two ends and both ends are fed. The east
M9 pair lies over the ROB handle and adjacency files, and the outer M6 pairs
over the top and bottom rows. Signals cross the data macros on M6, so these
keep the sparse core M6. The macro grids keep a 1 um halo, because a 2 um
halo cut the core M5 straps off the rails of the row beside a register file.
The vias keep the cut pitches that passed DRC: 0.078 um on V6 and 0.114 um on
V8.

The static drop is judged at the typical corner, 0.70 V, so the 3% limit is
21 mV on each rail. The currents follow from the sign-off's power figures, in
which each macro carries its Liberty power plus the specification's macro
power:

=================  =====  ==========  ============  ==================
Load               Count  Power (mW)  Current (mA)  Area (um)
=================  =====  ==========  ============  ==================
data macro         4      9.17        13.1          33.25 x 84.0
tag macro          4      5.16        7.4           8.36 x 42.0
register file      4      9.19        13.1          8.36 x 33.6
cells              --     13.4        19.2          whole core
=================  =====  ==========  ============  ==================

The check takes 0.38 to 0.49 ohm a square on M4 to M9 and 6.3 to 17.2 ohm a
cut on the vias, so a wide upper strap is no better than a lower one square for
square. What sets the drop is the distance that the current runs sideways on
the 0.12 to 0.544 um straps of M5 to M7, and the number of cuts that it
crosses. A register file draws the most current from the least area, so it
sets the grid. The earlier grid reached the east register files through one
M5 strap each, fed from an M7 strap 9 um to the west over six M6 straps of
0.288 um: about 12 ohm a strap, 2 ohm together, or 26 mV at 13.1 mA in that
one stage. A denser M8 and M9 mesh can't shorten that run; M7 straps over the
macro do. With the grid above, a register file is budgeted as follows:

===========  ================================================  =========
Stage        Path                                              Drop (mV)
===========  ================================================  =========
V4           45 stripes x 3 straps x 2 cuts                    0.6
M5           3 straps, fed from M6 every 5.4 um                1.8
V5           21 crossings x 2 cuts                             3.7
M6           at most 1.3 um to an M7 strap                     1.0
V6           14 crossings x 28 cuts                            0.3
M7           2 straps, fed from M8 every 9.78 um               1.7
M8           at most 4.5 um to an M9 strap                     2.2
total                                                          11.3
===========  ================================================  =========

A tag macro draws 7.4 mA through the same stack, and a data macro spreads
13.1 mA over four times the area through 12 M5 and 3 M7 pairs. The cells'
19 mA spreads over the whole core, so the sparse core straps serve them, as
long as an M6 pair lies over the top and bottom rows, where some of the
macros' clock buffers stand.

The static drop check feeds each rail over all of its M9 straps as ideal
sources, so the drop along M9 and in the bumps above it is not in these
figures, and the figures rest on the macros' typical views, so they are
estimates. The measured drop is in the run record *IR grid*.

Clock trees
~~~~~~~~~~~

Each tree starts at its controller's output, or at the hclk test mux, and is
built of LVT buffers, with the macros' clock pins hung on the register tree
beside them. In shift all three trees run on scan_clk, so the paths between
domains have a hold check there. The memory and hclk roots are delayed by LVT
buffers until each tree reaches its registers, on average, within 5 ps of the
core tree at FF, where hold binds; the hclk tree also makes up for the
controller's gate and mux, which its own mux lacks. RVT delay buffers
balanced at SS had left those trees about 40 ps early at FF.

The tree stage repairs functional mode. A stage after it times func, shift
and capture at SS, TT and FF, one corner a session, repairs hold in shift and
capture and setup in capture where they miss, and stops if a repair makes any
mode worse. The routed layout goes through the same stage as an ECO, in which
functional mode is repaired as well and the signal nets are routed again after
a repair.

Sizes and margins
-----------------

The macros take 4 x 2793 + 4 x 351 + 4 x 281 = 13,700 um2. The first estimate
of 7,000 um2 of cells at 54% gave a core of about 440 x 88 um and turned data
macros. Synthesis of the frozen RTL gives 3,631 um2 of cells (17,115 um2 less
the macros' 13,484 um2 of Liberty area), and the macros must stand
upright, so the core is set by the data macro's height instead. Utilization is
(13,700 + 3,631) / 36,210 = 47.9% at the floorplan, short of the 54% start that
the requirements name. Reaching 54% with this cell area needs a core of 32,100
um2, which at 5:1 is 80 um high, below the 84 um macro, so no 5:1 outline that
holds an upright data macro reaches it, and no logic is added to reach it.
After the scan swap, taps and placement repair the placed design fills 50.2%.
The floorplan check holds the placed utilization between 54% and 70% and
reports the shortfall as a listed miss.

Every macro has a 2 um keep-out on its east and west sides, and no row runs
under or within 2 um of a macro. The data macros stand flush with the north
edge of the core, so the 0.24 um strip below each one holds no row.

Port budgets count from the mean clock arrival at the port registers, so the
tree's insertion is not charged to them, as the neighbours balance their
trees to the same insertion:

==================  ======  ===========  =========  ====================================
Interface           Clock   Max (ps)     Min (ps)   Time left inside at SS (ps)
==================  ======  ===========  =========  ====================================
FIB input           core    355          0          889 - 355 - 27 = 507
rewrite output      core    355          0          507, from the register's clock pin
AXI read            mem     500          0          1000 - 500 - 30 = 470
AHB-Lite            hclk    2,000        0          4000 - 2000 - 120 = 1,880
==================  ======  ===========  =========  ====================================

The same figures hold at FF. A minimum of 0 leaves the hold check to the
register's own clock arrival, which the clocks check holds within 5% of the
period or 30 ps of the mean at every corner.

An entry is held for the memory's 400 ns round trip plus about 13 ns in the
block, so ``PMT_ENTRIES`` entries sustain PMT_ENTRIES / 413 ns of distinct
misses. 80 M/s needs 33.04, so at least 34 entries.

The first synthesis gave 22,570 cells with 36 entries and 25,005 with 48
(about 200 cells an entry), and the layout adds taps, the clock trees, hold
buffers and repair. Even 48 entries leave the block well below the planned
48,000 instances, so ``PMT_ENTRIES`` is 48, the nearest to the planned size
that the accepted range allows. It gives 116 M/s at a 400 ns round trip. The
figure is measured by the bench's distinct-miss run (``miss_rate_mps``). The
standard cells take about 3,400 um2 after synthesis instead of the 7,000 um2
first estimated; the outline follows from the real figure (see Floorplan).

1.25 GHz grade
--------------

The block is also built as a faster speed grade, ``adj_resolver_1g25``: the
function of release 1.1, with LAST_ERR and both reset fixes, closed with
core_clk at 1.25 GHz. It drops into the same slice floorplan as release 1.1,
so everything that the slice sees stays as released: the outline, the ports,
the position, shape and order of every pin, and the M8 and M9 straps. The
interface and the register map do not change. Inside the outline the grade
is implemented anew from its RTL, not as an ECO.

================================  ======================  ======================  ==================================
Item                              Base grade (1.0, 1.1)   1.25 GHz grade          Derivation
================================  ======================  ======================  ==================================
core_clk period                   889 ps                  800 ps                  the grade's clock
core_clk setup uncertainty        26.7 ps                 24.0 ps                 3% of the period
hold uncertainty, every clock     8 ps                    8 ps                    unchanged
FIB input, rewrite output delay   355 ps                  320 ps                  40% of the period, as in the base
crossing bound (set_max_delay)    889 ps                  800 ps                  one core period
mem_clk, hclk, scan_clk, AXI and  as specified            unchanged               the neighbours do not change
AHB budgets
time left inside at SS, FIB and   507 ps                  456 ps                  800 - 320 - 24
rewrite ports
hit latency, throughput           8 cycles (9 allowed),   unchanged in cycles     6.4 ns and 1.25 G lookups/s
                                  1 lookup a cycle
distinct-miss rate                80 M/s at 400 ns        unchanged               set by ``PMT_ENTRIES`` = 48
skew, insertion, scan, IR drop    80 ps, 350 ps,          unchanged               the neighbours and the chip grid
                                  24 x 700, 3%
SLVT share                        25%, none used          25% of the cells other  the chip's leakage budget
                                                          than fill, decap, tap
outline, macros                   432.0 x 86.4 um, 12     unchanged               the slice floorplan
================================  ======================  ======================  ==================================

Moving a register-to-register path from 889 to 800 ps takes 86.3 ps of its
slack (the period less the smaller uncertainty), and a port path 51.3 ps,
since its budget shrinks by 35 ps with the period. Release 1.1 met setup at
SS by 62.5 ps, so its worst paths needed about 24 ps more at the new period.
The plan review listed the loops and handshakes that the hit pipeline's free
stage can't reach (the port handshakes, the counter carries, the PMT issue
arbiter, the ROB head loop and the fill word's crossing). The grade was
first placed and routed with the RTL of release 1.1 to see which of them
miss once the layout uses faster cells, before any RTL change.

The grade differs from release 1.1 in these respects only:

* Constraints. The three modes' constraints are written from those of the
  base grade by ``scripts/grade_sdc.py``, which changes only the figures of
  the table above and stops if any of them is not found as often as
  expected. Every exception and its reason therefore stay those of the base
  grade, and no exception is added.
* Thresholds. RVT and LVT, as in the base grade. A run with SLVT open to
  timing repair put about 1,000 cells on SLVT that LVT closed as well, so
  the grade reads no SLVT library and uses none of its 25% share.
* Routed repair. The routed repair pads shift hold to 5 ps in the flow's own
  extraction, which reads it about 5 ps more optimistic than the sign-off.
* Pins. The floorplan takes every signal pin from ``flow/pins_release_1_1.tsv``,
  the pin table of the release 1.1 layout, instead of placing them again.
  ``make grade-pin-table`` rebuilds the table from the rebuilt release 1.1
  layout and fails if it differs. Macro places, bounds and the grid below M8
  may change; the grade keeps those of release 1.1, since its paths did not
  call for a change.
* RTL. The grade's sources are those of release 1.1 with the patches in
  ``grade/``, which make applies on top of release 1.1 in a copy. The first,
  the FIFO reset below, fixes a fault of release 1.1. The second loads the
  AXI capture registers at every edge with RREADY high instead of at each
  beat, so that RVALID drives the capture valid flop alone. With the new
  FIFO reset the placement moved, and RVALID's path through the beat enable
  to the 137 data flops became the worst functional path at the tree stage
  (+1.9 ps, with the data bits' hold buffers on it). The data is read only
  with the capture valid flag, and RREADY falls at the edge that takes a
  beat, so the registers still hold each beat until it is checked. No path
  of the plan review's classes needed an RTL change: the design review
  records the run that showed each closing without one.
* Tree stage. The test-mode hold repair after the clock trees pads to 5 ps,
  the routed repair's margin, instead of 15 ps. Padded to 15 ps, it buffered
  the AXI R channel's valid at its input, which fans out to every capture
  flop, and took 37 ps from that port's functional setup.

The grade replaces the flush flags of release 1.1 with counted reset views,
so that no handshake state outlives a reset. Release 1.1 and the first flush
of the grade both failed because a domain's own reset cleared handshake
state while the far side still acted on it.

Each of the core and memory domains has one ``reset_view``:

* Its *view* is set asynchronously with the domain's synchronized reset and
  falls at the 24th own edge after the reset releases.
* The far domain takes the view through one two-flop synchronizer, which
  both FIFOs and the memory side's drain read. The FIFOs read it through one
  more register, so that a memory reset holds the core side of the fill FIFO
  after the third core_clk edge, as in release 1.1.
* The synchronized far view and that register are cleared by the own reset,
  so that a side never takes the far side as held from its own reset.

A FIFO side is *held* while its own view or the far view is up. It then
gives and takes no word, and holds its synchronizer of the far pointer
cleared. A side held by its own view alone keeps its pointer until 12 own
edges after its reset releases (*settled*), since the far side samples that
pointer until it has seen the view. A side held by the far view clears its
pointer at once, because the far side's pointer synchronizer is then held
cleared. The view lasts past both clears and the far synchronizer's latency,
so each side leaves its hold on a cleared far pointer. A side's stop output
is its hold, which the PMT reads as the flush.

The counts follow from the clock bound of *Protocol models* (at most two
core_clk edges in a row, never two mem_clk edges in a row), which the clocks
of both grades meet:

======================================  ===========  =================================================
Item                                    Edges        Derivation
======================================  ===========  =================================================
far side held, its pointer              5 far edges  three to the synchronizer's second flop if its
synchronizer cleared                                 first resolves late, one to the register, one to
                                                     clear
the same, counted in core_clk edges     11           two core edges before each of five mem edges, and
                                                     the edge after
the same, counted in mem_clk edges      6            one mem edge after each of five core edges
settled                                 12           the larger, counted from the release, so the
                                                     reset's own edges add margin
view after the release                  24           settled, then the far side's five edges of
                                                     latency on a cleared pointer (11 core edges), and
                                                     the far view seen up within five own edges while
                                                     it still stands
======================================  ===========  =================================================

The view's asynchronous set comes from the domain's synchronized reset, so
its recovery and removal are timed in the domain's own clock, as the
sign-off does. The view's path into the far synchronizer is bounded by the
clock pairs' existing maximum delay of one core period, and the pointer
synchronizers' clear names the views and the far view's registers in the
sign-off's crossing table. No exception is added.

The ports, the reset rules of *Resets of one domain*, the memory side's drain
after a core reset (whose count the far view does not clear), the PMT's
reissue after a memory reset and the AR register, which keeps an offered
address until ARREADY, are those of release 1.1. The flush model and the
message model decide the scheme with resets of either domain in any state
(see *Protocol models*).

The RTL of releases 1.0 and 1.1 stays as released, and both still rebuild
from the same sources to the same layouts.

Unit ports
----------

The units connect as below. Widths use ``E = $clog2(PMT_ENTRIES)`` rounded up to
6 (ARID is 6 bits) and order numbers of 7 bits. Active-low synchronized resets
are named ``*_rst_n_s``. Ports not listed here are internal to the core units
and are named in their RTL.

``occ`` (parameter none)

=============  ===  =====================================================
Port           Dir  Meaning
=============  ===  =====================================================
pll_clk        in   PLL clock (core_clk or mem_clk port)
scan_clk       in   tester clock
test_mode      in   mode select of the glitch-free mux
scan_en        in   shift (1) or capture (0)
pulses         in   capture pulse count: 0 one, 1 two
rst_n          in   the domain's reset port, raw
clk_out        out  the domain's clock, root of its tree
=============  ===  =====================================================

``async_fifo`` (parameters WIDTH, DEPTH = 4)

=============  ===  =====================================================
Port           Dir  Meaning
=============  ===  =====================================================
wr_clk         in   write side clock
wr_rst_n_s     in   write domain's synchronized reset
wr_valid       in   write request
wr_ready       out  room, and the write side is not stopped
wr_data        in   word
rd_clk         in   read side clock
rd_rst_n_s     in   read domain's synchronized reset
rd_valid       out  word available, and the read side is not stopped
rd_ready       in   word taken
rd_data        out  word at the head
wr_stop        out  write side stopped (for the units beside it)
rd_stop        out  read side stopped
rd_far_reset   out  read side sees the write domain in reset (synchronized)
wr_far_reset   out  write side sees the read domain in reset (synchronized)
=============  ===  =====================================================

Request FIFO: WIDTH 26, word ``{entry[5:0], index[19:0]}``, write on core, read
on mem. Fill FIFO: WIDTH 136, word ``{entry[5:0], status[1:0], data[127:0]}``,
write on mem, read on core. Status codes: 0 OK, 1 CORRECTED, 2 UNCORRECTABLE,
3 ERROR.

``axi_rd_master``

=================  ===  =================================================
Port               Dir  Meaning
=================  ===  =================================================
clk, rst_n_s       in   mem clock and synchronized reset
req_valid          in   request FIFO head valid
req_ready          out  request taken
req_data           in   {entry, index}
req_far_reset      in   core domain seen in reset (start of a drain)
fill_valid         out  fill FIFO write
fill_ready         in   fill FIFO room
fill_data          out  {entry, status, data}
axi_*              --   the AXI ports of the block
=================  ===  =================================================

``secded_dec``: combinational, ``data_in[127:0]``, ``check_in[8:0]``,
``data_out[127:0]``, ``corrected``, ``uncorrectable``.

``ahb_regs``

=================  ===  =================================================
Port               Dir  Meaning
=================  ===  =================================================
hclk, hrst_n_s     in   hclk domain clock and synchronized reset
ahb_*              --   the AHB-Lite ports of the block
core_in_reset      in   core domain in reset, raw port synchronized to hclk
                        (asynchronous assertion)
core_ready         in   core out of reset and sweep done, unsynchronized
mem_ready          in   mem out of reset and FIFOs running, unsynchronized
cache_en           out  CTRL bit 0, hclk register
count_en           out  CTRL bit 1, hclk register
inval_req          out  four-phase request
inval_index        out  20 bits, held while inval_req is high
inval_ack          in   four-phase acknowledge, unsynchronized
snap_req           out  four-phase request
snap_ack           in   four-phase acknowledge, unsynchronized
snap_data          in   5 x 48 bits, held while snap_ack is high
=================  ===  =================================================

``stat_counters`` takes the increments from the core units, ``count_en``
(synchronized), and ``snap_req`` (synchronized), and returns ``snap_ack`` and
``snap_data`` in the order HIT, MISS, COAL, CORR, UNCORR from bit 0.

Wrappers. Every data synchronizer is a ``sync_2ff`` and every reset
synchronizer a ``reset_sync``. The scan flow and the reset-crossing check find
their stages by wrapper and width; the names ``u_sync_*`` and ``u_rsync_*``
are kept only for reading.

============  ===========================================================
Module        Ports
============  ===========================================================
sram_sp       parameters WORDS, BITS; clk, ce, we, addr, wdata, rdata
sram_2p       parameters WORDS, BITS; clk, ren, raddr, rdata, wen, waddr,
              wdata (write mask all ones)
clock_gate    clk, enable, test_enable, gclk (ICGx1 cell)
clock_mux     clk0, clk1, sel, clk_out (sel 1 gives clk1)
sync_2ff      parameters WIDTH, RESET_VALUE; clk, rst_n_s (synchronous), d, q
reset_sync    clk, rst_n (raw), test_mode, rst_n_s (bypassed in test_mode);
              from release 1.4 also rst_n_a and parameter ASYNC_FORM
============  ===========================================================

Top-level instances
-------------------

=====================  ==============  =============================================
Instance               Module          Note
=====================  ==============  =============================================
u_occ_core             occ             controller A; its output is the core root
u_occ_mem              occ             controller B; its output is the mem root
u_hclk_mux             clock_mux       hclk test mux
u_rsync_core           reset_sync      on the core root
u_rsync_mem            reset_sync      on the mem root
u_rsync_h              reset_sync      on the hclk root
u_rsync_core_h         reset_sync      core_rst_n into hclk, for the register file
u_seq                  ingress_seq
u_bank0 to u_bank3     cache_bank      macros u_bankN/u_tag/u_macro, u_bankN/u_data/u_macro
u_pmt                  pmt             macro u_pmt/u_context/u_macro
u_rob                  rob             macros u_rob/u_handle/u_macro, u_rob/u_adj_lo/u_macro,
                                       u_rob/u_adj_hi/u_macro
u_stats                stat_counters
u_req_fifo             async_fifo      core to mem
u_fill_fifo            async_fifo      mem to core
u_axi                  axi_rd_master   with u_axi/u_ecc (secded_dec)
u_regs                 ahb_regs
=====================  ==============  =============================================

Inside ``occ`` the output cell is ``u_out_mux/u_cell`` (a ``clock_mux``), and the
pulse gate is ``u_pulse_gate/u_cell``. Inside every wrapper the kit cell or
macro is ``u_cell`` or ``u_macro``.

Release 1.4: resets at local edges
----------------------------------

A reset port asserts asynchronously. In releases 1.0 to 1.3 each domain's
logic took its synchronous reset straight from the asynchronously cleared
second flop of its reset synchronizer, so the reset reached the data and
enable inputs of thousands of flops that it does not clear asynchronously.
Falling within the setup window of an edge, it could leave each such flop
old, new or metastable, bit by bit: a memory reset at a push edge of the fill
FIFO could split the word while its Gray pointer published it, and the core
could read the mixed word (design review RC-1). Release 1.4 removes that
class in both grades.

* Each ``reset_sync`` takes its own asynchronous output through a two-flop
  synchronizer (``u_assert``) and drives the domain's logic (``rst_n_s``)
  from it, through the test-mode bypass as before. The logic therefore takes
  the reset just after a local edge, at the third edge after the port falls,
  or the fourth where the fall lands in the setup window of the first. It
  leaves the reset two edges later than before.
* The asynchronous form (``rst_n_a``) gates only the block's ports: fib_ready
  and rw_valid in the core domain, axi_arvalid and axi_rready in the memory
  domain. They fall as the port asserts, as in every earlier release. The
  units read their own handshakes without it, so no flop of the block but
  the reset synchronizers sees it. The register file's ports come from flops
  and have no such gate.
* The reset views of the 1.25 GHz grade set asynchronously from ``rst_n_s``,
  which now changes only after a local edge, so their relative timing, their
  counts and the flush and message models' proofs of release 1.3 hold with
  every edge shifted by the two stages.

The structural reset-crossing check (``make rdc-check-eco2``,
``rdc-check-grade``; *Reset crossing check*) lists every flop whose data
input holds a source of a reset that does not clear that flop
asynchronously. On both grades of release 1.4 it lists only the four
``u_assert`` first stages, which are the accepted ends of the crossings. On
release 1.1 and the release 1.3 grade it lists about 3,000 flops, the fill
FIFO's storage and write pointers among them.

The base grade takes the change as a second functional ECO on release 1.1's
routed layout, together with the grade's FIFO reset and AXI capture, as level
``adj_resolver_eco2`` (*Last-failure index ECO*, "The second ECO"). The
1.25 GHz grade takes the same patch and is laid out again with its flow.

