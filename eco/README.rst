Last-failure index ECO
======================

Release 1.1 is release 1.0 with one functional change, made as an ECO on the
released routed layout. A lookup whose memory read fails leaves the block with
an all-zero adjacency and UNCORR counts the failed read, but nothing tells
software which index failed, so a bad HBM row cannot be retired. The new
read-only register LAST_ERR gives the index of the most recent failed read.
No port changes, and the outline, pins, macros, power grid and clock tree roots
stay as released.

The register
------------

===========  ======  ====  ======  ==================================================
Name         Offset  Acc.  Reset   Fields
===========  ======  ====  ======  ==================================================
LAST_ERR     0x38    RO    0       bit 31 VALID, bits 19:0 INDEX, other bits read 0
===========  ======  ====  ======  ==================================================

The core domain keeps the live value. It takes the 20-bit index of a read that
is delivered as all zero (uncorrectable data, SLVERR or DECERR) at the core
edge at which UNCORR counts that read, or would count it with COUNT_EN at 0,
and sets VALID. It does so whether or not COUNT_EN is set. A later failure
overwrites the index. A write to LAST_ERR is answered OKAY and changes
nothing.

LAST_ERR travels with the counter snapshot. A read of any _LO register copies
the live value together with the five counters, and a read of LAST_ERR returns
that copy at once, as an _HI register does. Until the first _LO read after a
failure, LAST_ERR therefore still shows the older copy.

A failure and a snapshot taken at the same core edge do not mix. The snapshot
copies the counters and the live value as they stood before that edge, so it
holds neither the count nor the index of that failure, and the next snapshot
holds both. While COUNT_EN stays 1, the LAST_ERR of a snapshot is therefore the
index of the last failure counted in the UNCORR of the same snapshot.

The core reset clears the live value. The register file registers once that
the core domain is in reset and then clears its copy, so LAST_ERR may still
return the old copy in the first hclk cycle of a core reset, reads 0 from then
on, and reads 0 from the first access after the core reset ends. The _HI
registers keep the last snapshot through a core reset; LAST_ERR does not,
because a failure recorded before the reset names a read whose lookups were
lost. hrst_n clears the copy as well, and the next _LO read copies the live
value again. A memory reset alone leaves LAST_ERR as it is: a read dropped by
the drain is issued again, and it is recorded only if that read fails. Before
release 1.1 the offset 0x38 was unmapped and read 0.

The RTL change
--------------

The change is the patch rtl.patch, which the make file applies to a copy of
the frozen RTL. The frozen RTL in rtl/ stays as released, so that make still
rebuilds the 1.0 layout.

==========================  ======  =====  ==========================================
Register                    Domain  Flops  Use
==========================  ======  =====  ==========================================
u_stats.err_valid_q         core    1      a failed read was taken one edge ago
u_stats.err_index_q         core    20     its index, staged beside the increments
u_stats.last_err_q          core    21     live VALID and INDEX
u_stats.snap_last_err       core    21     snapshot copy, held with snap_data
u_regs.core_reset_q         hclk    1      core domain seen in reset, registered once
u_regs.last_err_copy_q      hclk    21     register-file copy, read at 0x38
==========================  ======  =====  ==========================================

The pending-miss table already registers the index of the fill it takes
(install_index) at the edge at which it raises inc_uncorr. The counters
register their increments once more (inc_q) before they count, so the index is
staged for one edge (err_index_q) and lands in last_err_q at the counting edge.
The snapshot copy is taken at the same edge as snap_data and is held while
snap_ack is high. The register file takes its copy at snap_done, with the
counters' high words, so the new crossing is qualified by the same
synchronized acknowledge as snap_data. The read multiplexer gets one more
address (word 14), so only the cone of hrdata_q changes among the existing
registers.

core_in_reset asserts asynchronously to hclk, so it clears the 21 bits of the
copy only through core_reset_q, which keeps the bits from clearing at
different edges.

Trial synthesis of the LAST_ERR patch gives 24,933 cells against 24,656 for
release 1.0 (+277), with 85 new flops: 63 in the core domain and 22 in the hclk
domain. The FIFO fix below adds 12 more: an armed flag and a two-flop
synchronizer on each side of both FIFOs.

Two reset fixes
---------------

The bench of release 1.1 gives short resets on every domain in mid-traffic and
at each step of the FIFO flush. Two of its runs fail on the released RTL, and
release 1.1 takes their fixes as two more patches of the same ECO. Release 1.0
keeps both runs as listed misses.

``fix_inval.patch`` (run ``hclk_inval``). An INVAL write whose data phase ended
OKAY less than one hclk cycle before hrst_n fell was lost: the register file's
reset cleared the pending invalidate before the request reached the core, so
INVAL_BUSY read 0 while the line stayed valid. The four-phase request to the
core (pending flag, request, index) is now cleared by the core reset alone, so
an INVAL write that ended OKAY always completes, and INVAL_BUSY stays high until
the core's acknowledge has come back and fallen. The register file's own reset
rules are unchanged. hrst_n can no longer clear an invalidate that hangs
because the core clock stopped; the core reset does.

``fix_fifo.patch`` (run ``mem_reset_pairs``). Two short mem_rst_n pulses about
6.5 ns apart made the block issue an ARID again while its read was
outstanding. The second reset reached the memory side after it had raised done
for the first flush, and that done stayed high, so the core side resumed on it;
both sides then resumed on done flags from before the second reset, and the
pending-miss table issued the entry twice. Each FIFO side now clears done on
every edge at which it sees a reset, and has an armed flag, which it clears
when it sees a reset while the far done is high and sets again once it sees
the far done low. A side clears its pointer and resumes only while armed, and
the far side takes a disarmed view as a reset, through a new two-flop
synchronizer in each direction. A second reset at any step of a flush thus
restarts the flush on both sides, and every pending read is issued once after
the last reset.

Both fixes passed the whole bench, the FIFO unit benches at four clock ratios,
and for the FIFO a stress bench of 400 pulse pairs that failed 98 times
without the fix. The message model was extended with a second reset of one
domain: without the fix it fails, and with it the memory and core cases ran
for 300 s (13.1 million states) without an error and without finishing, so the
fix is not proven by the model. Neither fix had a review of its own.

The ECO on the routed layout
----------------------------

The ECO starts from the released routed database, which make rebuilds from
the frozen RTL and scripts. It runs as one scripted stage, in this order:

1. Synthesize the patched RTL with the release's synthesis script.
2. Find the changed registers: those that the release lacks, those that read
   one of them, and those whose next state differs from the release's on
   random values of their fan-in (4,096 patterns). Registers keep their names
   between the two netlists; gates and nets do not, and synthesis may keep or
   drop a redundant input, so the gate-level fan-in alone tells nothing.
3. Remove the filler cells and open incremental global routing, so that the
   rows are free and the router follows every edit.
4. Copy each changed register's fan-in cone from the new netlist into the
   database. A cone ends at registers, macro pins, ports and the cells that
   the RTL places by name (reset bypasses, clock muxes, clock gates), and is
   joined to the nets that those drive in the layout; a port is read behind
   its input buffer, so its load stays as released. The old cones of the
   changed registers are swept where nothing else reads them.
5. Create the new flops as scan flops (SDFH, like every functional flop of the
   release), and place every new cell in the free rows beside the cells it
   connects to. Every released cell has its placement LOCKED meanwhile; none
   is made dont_touch.
6. Connect each new flop to the clock net of the nearest released flop that
   shares its clock in the patched netlist, which is a leaf of the same tree
   behind the same gate, and its scan enable to that flop's scan-enable net.
7. Stitch the new scan flops into chains of their own domain. The release
   has 24 chains: 19 core chains of 249 or 250 flops, 4 memory chains of 221
   or 222 and one hclk chain of 146. The new core flops go in as runs of at
   most 21 into the core chains that pass nearest, the new memory and hclk
   flops into the nearest chain of their domain, and the chain file is
   written again. The new synchronizer flops stay plain and off the chains,
   as in the release.
8. Strip and route again only the nets whose pins changed or moved, with
   incremental global routing and detailed routing, repair antennas on the
   new wires, then fill.
9. Repair slew and capacitance, then time and repair every mode (func,
   shift, capture) at SS, TT and FF on extracted wires, with the routed
   repair of the release. Hold is padded only where it misses a 5 ps margin,
   which covers the 5 ps by which this extraction reads shift hold more
   optimistic than the sign-off. The repair moves no cell it keeps, and only
   the nets that it touched are routed again.
10. Stream the GDS and write the DEF and netlists for sign-off.

The change adds no constraint. The new crossing from u_stats.snap_last_err to
u_regs.last_err_copy_q falls under the bound that the constraints already set
on every path from core_clk to hclk in each mode.

Budget of the change
--------------------

The goals of the ECO's sign-off were set from the size of the LAST_ERR change
before the first run. The reset fixes came later and fit within them.

=======================  =====  ===========================================
Figure                   Goal   Derivation
=======================  =====  ===========================================
cells added              1,200  85 flops, the copied cones (about 700
                                gates at most, chiefly the read multiplexer),
                                and repair buffers
cells removed            800    the old cones of hrdata_q and their buffers
cells resized            200    repair of the paths that the new loads slow
cells moved              0      every unchanged cell is locked
nets rerouted            2,500  the nets of every added and removed cell, the
                                clock leaves and scan-enable nets they join,
                                and neighbours that the router moves
=======================  =====  ===========================================

The second ECO: release 1.4 of the base grade
=============================================

Release 1.4 of the base grade, level ``adj_resolver_eco2``, is release 1.1
with three changes, made as a second ECO on release 1.1's routed layout in
``build/eco2/`` (``make eco2``). The outline, ports, pins, pin order, macros,
supply grid and the placement of every cell that the ECO does not remove stay
as in release 1.1.

* The FIFO reset of the 1.25 GHz grade (``grade/40_async_fifo.patch``): each
  of the core and memory domains exports a reset view, held 24 of its edges
  after its reset ends, which the far domain takes through one two-flop
  synchronizer for both FIFOs and the units. It replaces the stop, done and
  armed flags of release 1.1, whose flush the flush model fails.
* The reset-domain fix (``reset_domains.patch``), which the grade takes too.
  Each reset synchronizer now feeds its domain's logic through a two-flop
  synchronizer of its own output (``u_assert``), so the reset reaches every
  flop that it does not clear asynchronously only just after a local edge,
  never inside a setup window. The asynchronous form drives only the gates
  of fib_ready, rw_valid, axi_arvalid and axi_rready, which still fall as
  the port asserts. The units are unchanged; the net that carried each
  domain's reset keeps its loads and takes the new register as its driver.

* The grade's AXI capture (``grade/41_axi_capture.patch``): the capture
  registers load at every edge with RREADY high, so that RVALID reaches only
  the capture valid flag. With the reset fix, a hub that clears RVALID with
  mem_rst_n can drop it within the setup window of a capture edge while the
  block's memory logic still runs; if RVALID enabled the 137 data flops, as
  in release 1.1, their bits could take old and new data apart and the
  mixed beat could be delivered.

The patches apply in this order to a copy of the sources and bench of
release 1.1: ``rtl.patch``, ``fix_inval.patch``, ``fix_fifo.patch``,
``bench.patch``, ``grade/40_async_fifo.patch``, ``reset_domains.patch``,
``grade/41_axi_capture.patch``. The grade applies the same list, so both
grades hold the same RTL and differ only in their constraints and layout.

The stage is the one of release 1.1, with three additions that the first
ECO did not need. Registers that the patch drops (the 48 flush flags and
their synchronizers) are removed, taken out of their scan chains, and their
fan-in swept; every net that they drove must have lost its readers by then,
or the stage stops. Cells that the RTL places by name (the reset bypass
``u_bypass``) may take a new input, here the ``u_assert`` output. And an
output port whose function changes takes its new cone behind its port
buffer. New flops are scan flops unless they have an asynchronous set or
clear or are a stage of a synchronizer wrapper, which the wrapper list of
the patched sources gives (``scripts/sync_stages.py``); the views' counts
and held flops are therefore on the chains. The routed repair holds every
placed cell in place while it repairs (``ROUTED_KEEP_PLACES``), since a
resize shifted released neighbours by a site in the first trial.

Budget of the second ECO
------------------------

The cone comparison before the layout run found 26 registers added, 48
removed, 1,207 registers and the four reset bypasses with a new fan-in, and
four output ports changed, for 5,496 copied gates and 8,834 named nets. Most
are in the FIFO storage (648 flops, whose push enable now comes from the
views), in the pending-miss table, whose flush term now reads the views
instead of the removed flags, which changes the fan-in of its 48 entries,
and in the AXI capture registers (137 flops), which load at every edge with
RREADY high, as in the grade. A first trial without the capture change
(5,178 copied gates) rerouted 14,052 nets, 5,820 more than its cones named;
the goals were set from these counts before the run.

=======================  ======  ============================================
Figure                   Goal    Derivation
=======================  ======  ============================================
cells added              6,000   26 flops, 5,496 copied gates, and repair
                                 buffers
cells removed            5,000   48 flops and the old cones that the copies
                                 replace, which are about as large
cells resized            300     repair of the paths that the copies slow
cells moved              0       every released cell is held in place
nets rerouted            16,000  8,834 nets of the copied cones and about
                                 5,800 of removed cells, clock leaves, scan
                                 enables and the chains' links
=======================  ======  ============================================

Release 1.5
-----------

Release 1.5 adds ``fix_races.patch`` to the end of the list, for both grades.
It changes three registers' next state and adds one flop:

* ``u_regs.hreadyout_q`` and ``u_regs.wait_inval_q``: an INVAL write whose
  address phase is at the edge that ends an earlier INVAL write's data phase
  counts that write as running, so it waits (design review RF-1).
* ``u_pmt.install_req`` and ``u_pmt.install_live``: a fill taken at the edge
  at which an invalidate of its entry resolves is not installable
  (RF-2).
* ``u_stats.snap_ack``, ``snap_data`` and ``snap_last_err``, and the new
  ``u_stats.snap_armed``: the core reset clears the acknowledge at once but
  the copy only while no request is seen, and after a reset no copy is taken
  until the request has been seen low. The request's synchronizer
  ``u_stats.u_sync_snap_req`` is no longer reset, so that it shows the
  request as it stands through the reset (RF-3, RF-4).

The cone comparison finds the first pair only with ``--prove``, which hands
every register input that 4,096 random patterns find unchanged to a solver:
the change needs an INVAL address decode and a handshake state together,
which no random pattern hits. A third ECO on release 1.4's layout copied
1,357 gates for 268 changed registers, and its routed repair left functional
setup 74.7 ps short at SS: the copied cones of ``install_req`` and
``install_live`` read the PMT's one-hot engine entry again, so each of its
flops drove 13 loads where release 1.4's drove 4. Both grades of release 1.5
are therefore laid out in full, in release 1.1's outline and pins
(``make base``, ``make grade``), and the second ECO's scripts stay in the tree
for release 1.4.
