Adjacency resolver interface
============================

The adjacency resolver has four clock inputs, three active-low resets, five
interfaces and a test port. Every output is driven from a register or from a
register gated with its domain's synchronized reset. This page gives what you
see at the pins and in the registers, and the outcome wherever two requests
meet on one index, set, bank or port.

Clocks and resets
-----------------

=============  =====  ==========================================================
Port           Dir    Use
=============  =====  ==========================================================
core_clk       in     PLL clock of the core domain, 889 ps, into controller A
mem_clk        in     memory hub clock, 1.000 ns, into controller B
hclk           in     AHB fabric clock, 4.000 ns, through the hclk test mux
scan_clk       in     tester clock, 10.0 ns; shift in every domain, capture of
                      the hclk domain
core_rst_n     in     core domain reset, active low, asynchronous assertion
mem_rst_n      in     memory domain reset and AXI ARESETn, shared with the hub
hrst_n         in     register file reset, active low
=============  =====  ==========================================================

Each reset port is synchronized to its own clock. In releases 1.0 to 1.3 a
domain's logic takes the reset asynchronously and is *in reset* from the
falling edge of its reset port until the second rising edge of its clock
after the port rises. From release 1.4 the logic takes it at the third edge
and leaves it at the fourth after the rise (below). Hold each reset low
for at least two cycles of its own clock while that clock runs.

Reset edges from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 (both grades of releases 1.4 and 1.5) the logic of
each domain takes its reset only at an edge of its own clock. Call E1, E2 and
E3 the first three rising edges of the domain's clock after the reset port
falls.

* The ports stop as the reset port falls: fib_ready and rw_valid fall with
  core_rst_n, axi_arvalid and axi_rready with mem_rst_n. No transfer takes
  place at these ports from then on.
* The logic behind the ports, the FIFO sides of the domain and its reset view
  take the reset at E3. Where the port falls within the setup window of E1,
  they take it at E3 or at E4. Every transfer inside the block at E1 and E2
  (and E3 in that case) completes whole, in both domains alike, and a
  transfer at the edge in whose setup window the reset falls completes whole
  or not at all. No flop of the block other than the first flop of each
  reset synchronizer takes a reset port's own fall inside a setup window.
* Inputs that a neighbour clears with the same reset (fib_valid, rw_ready,
  axi_arready, axi_rvalid and the AHB inputs) can still fall inside a setup
  window. The flops that they reach are reset at E3 with the rest of their
  domain, and nothing that they took leaves the block. axi_rvalid reaches
  only the capture valid flag, since the capture registers load at every
  edge with axi_rready high, so a beat is taken whole or not at all.
* The register file takes hrst_n at its E3 in the same way. A transfer whose
  data phase ends by E3 is answered as if no reset had come, and a data phase
  that has not ended by E3 (a _LO read waiting for its snapshot, for example)
  ends with the ERROR response. A write whose data phase ends at E1, E2 or
  E3 commits the write data on ahb_hwdata at that edge, so the AHB master
  must hold the data of a write in flight through those edges. Otherwise
  CTRL can take the master's reset-time data (for example 00, which stops
  the counters) until the register file's reset sets it to 11 at E3, and an
  INVAL write can invalidate the wrong index. A CTRL write that ends at E3 is
  answered OKAY but changes nothing, since the reset sets CTRL to 11 at that
  edge.
* The register file sees core_rst_n through four hclk flops (its own
  synchronizer and the assertion stages). Its ERROR answers, STATUS.CORE_READY
  and the clearing of LAST_ERR (*Registers*) follow the core reset's assertion
  and release by up to four hclk cycles. An address phase up to about 16 ns
  after core_rst_n rises can still get ERROR. A core reset shorter than that
  is still seen, later.
* A domain is in reset until the fourth rising edge of its clock after its
  port rises. The ports open at that edge, never earlier than the logic
  behind them.
* From release 1.4 the base grade has the FIFO reset of the 1.25 GHz grade,
  so either reset may assert again at any time, as in the grade.

Between the fall of a port and E3, the ports and the logic behind them
disagree: the block can take a descriptor, a beat or a result handshake that
the port showed as refused. Each neighbour must therefore be cleared by the
same reset (*Integration*, "Resets"), so that neither side keeps what the
other lost.

FIB input (west, core_clk)
--------------------------

===============  ===  =====  ====================================================
Port             Dir  Width  Meaning
===============  ===  =====  ====================================================
fib_valid        in   1      descriptor valid
fib_ready        out  1      the block takes the descriptor at this edge
fib_handle       in   64     packet handle, returned unchanged
fib_index        in   20     adjacency index, 0 to 1,048,575
===============  ===  =====  ====================================================

A descriptor is taken at every rising edge of core_clk with fib_valid and
fib_ready both high. fib_ready is low while the core domain is in reset, during
the tag sweep that follows (256 cycles), and whenever the block cannot accept.
fib_ready rises 256 core_clk edges after the core domain leaves reset, so the
first descriptor can be taken at the 257th. fib_ready does not depend on
fib_valid in the same cycle. The FIB stage may change or withdraw a descriptor
that has not been taken.

Rewrite output (east, core_clk)
-------------------------------

===============  ===  =====  ====================================================
Port             Dir  Width  Meaning
===============  ===  =====  ====================================================
rw_valid         out  1      result valid
rw_ready         in   1      the rewrite stage takes the result at this edge
rw_handle        out  64     handle of the descriptor
rw_adj           out  128    adjacency, layout below
===============  ===  =====  ====================================================

Results leave in exactly the order in which descriptors were taken. Once
rw_valid is high, it and the data stay unchanged until the edge at which
rw_ready is high. rw_valid falls as the core reset asserts, and results not yet
taken are lost.

The adjacency is 128 bits as read from memory. The block does not interpret it,
except that an all-zero word is delivered for a read that failed (uncorrectable
data or an error response). The rewrite stage reads bits 127:112 as the MTU, so
an MTU of 0 marks a failed lookup.

Hit latency is 8 cycles: a descriptor taken at edge 0 that hits the cache, with
no older lookup outstanding and rw_ready high, is taken by the rewrite stage at
edge 8. The block sustains one lookup per cycle while every lookup hits.

AXI4 read master (south, mem_clk)
---------------------------------

================  ===  =====  ==================================================
Port              Dir  Width  Meaning
================  ===  =====  ==================================================
axi_arvalid       out  1      read address valid
axi_arready       in   1      read address ready
axi_arid          out  6      pending-miss entry number
axi_araddr        out  24     byte address, index x 16
axi_arlen         out  8      always 0 (one beat)
axi_arsize        out  3      always 4 (16 bytes)
axi_arburst       out  2      always 1 (INCR)
axi_rvalid        in   1      read data valid
axi_rready        out  1      read data ready
axi_rid           in   6      entry number of the read
axi_rdata         in   128    adjacency
axi_rresp         in   2      OKAY 0, EXOKAY 1 (taken as OKAY), SLVERR 2, DECERR 3
axi_rlast         in   1      ignored, every read has one beat
axi_ruser         in   9      SEC-DED check bits of axi_rdata
================  ===  =====  ==================================================

The adjacency table lies in a 16 MB window of the hub's address space, so the
hub adds the table's base. Reads are issued with distinct ARIDs (one read in
flight per pending-miss entry), and may return in any order. ARVALID, once
high, stays high with the address unchanged until ARREADY, except that it falls
as the memory reset asserts. mem_rst_n is ARESETn of the link, and the hub must
take the same reset, so both ends abandon outstanding reads together.

SEC-DED code
~~~~~~~~~~~~

The check bits form an extended Hamming (137,128) code. Number the code
positions 1 to 136. Check bit c[i] (i = 0 to 7) sits at position 2^i, and data
bits d[0] to d[127] fill the other positions in increasing order (d[0] at 3,
d[1] at 5, d[2] at 6, d[3] at 7, d[4] at 9 and so on). c[i] is the XOR of every
data bit whose position has bit i set. c[8] is the XOR of all 128 data bits and
c[0] to c[7]. RUSER[8:0] = c[8:0].

On receipt the syndrome s is the XOR of the received c[7:0] with those
recomputed from the received data, and p is the XOR of all 137 received bits.

====================  ==================================  =====================
s, p                  Outcome                             Counter
====================  ==================================  =====================
s = 0, p = 0          data used as received               none
p = 1                 the bit at position s is inverted   CORRECTED
                      (s = 0: c[8] alone was wrong)
s != 0, p = 0         uncorrectable, all-zero delivered   UNCORRECTABLE
====================  ==================================  =====================

A syndrome that points beyond position 136 with p = 1 is treated as
uncorrectable. A response with RRESP of SLVERR or DECERR is delivered as all
zero and counted as UNCORRECTABLE, whatever its check bits say. Neither is
installed in the cache.

AHB-Lite slave (north, hclk)
----------------------------

================  ===  =====  ==================================================
Port              Dir  Width  Meaning
================  ===  =====  ==================================================
ahb_hsel          in   1      slave select
ahb_haddr         in   12     byte address; bits 1:0 are ignored
ahb_htrans        in   2      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite        in   1      write
ahb_hsize         in   3      only 32-bit transfers (2) are supported
ahb_hwdata        in   32     write data, in the data phase
ahb_hready        in   1      the previous transfer on the bus has ended
ahb_hrdata        out  32     read data
ahb_hreadyout     out  1      this slave ends its data phase
ahb_hresp         out  1      OKAY 0, ERROR 1
================  ===  =====  ==================================================

A transfer is taken in its address phase when ahb_hsel, ahb_hready and
ahb_htrans[1] are high. Transfers of another size are answered OKAY and do
nothing, as are reads and writes of unmapped addresses (reads return 0). An
ERROR response takes two cycles: ahb_hreadyout low with ahb_hresp high, then
both high.

Except for a _LO read, which returns the snapshot that it takes, a read returns
the register's value from before the edge of its address phase. A write whose
data phase ends at that same edge counts as done before the read, so a read of
CTRL returns the written value and a read of STATUS after an INVAL write
returns INVAL_BUSY as 1.

Registers
~~~~~~~~~

===========  ======  ====  ======  ==================================================
Name         Offset  Acc.  Reset   Fields
===========  ======  ====  ======  ==================================================
CTRL         0x00    RW    0x3     bit 0 CACHE_EN, bit 1 COUNT_EN
INVAL        0x04    WO    0       bits 19:0 index to invalidate; reads 0
STATUS       0x08    RO    --      bit 0 INVAL_BUSY, bit 1 CORE_READY,
                                   bit 2 MEM_READY
HIT_LO       0x10    RO    0       hit counter bits 31:0, takes a snapshot
HIT_HI       0x14    RO    0       bits 47:32 of the last snapshot, in bits 15:0
MISS_LO      0x18    RO    0       lookups that started a memory read
MISS_HI      0x1C    RO    0
COAL_LO      0x20    RO    0       lookups that joined a pending read
COAL_HI      0x24    RO    0
CORR_LO      0x28    RO    0       reads whose data had a corrected single-bit error
CORR_HI      0x2C    RO    0
UNCORR_LO    0x30    RO    0       reads with a double-bit error or an error response
UNCORR_HI    0x34    RO    0
LAST_ERR     0x38    RO    0       bit 31 VALID, bits 19:0 INDEX of the last failed
                                   read in the last snapshot (release 1.1 on; reads 0
                                   before)
===========  ======  ====  ======  ==================================================

Bits that the table does not name read 0. A write to a read-only register is
answered OKAY and changes nothing.

CACHE_EN at 0 makes every lookup a miss and installs nothing; lookups already
in the pipeline may still hit. Lines cached before stay valid and hit again
once CACHE_EN is 1, so invalidate every index whose memory changed meanwhile.
COUNT_EN at 0 holds all five counters. The control bits reach the core within
4 core cycles of the write's data phase.

Every lookup adds one to exactly one of HIT, MISS and COAL, when it resolves.
A read of any _LO register copies all five 48-bit counters into the snapshot
and returns the low word; ahb_hreadyout is low until the copy has been taken
in the core domain (at most 12 hclk cycles). A read of an _HI register returns
the snapshot and waits for nothing. The counters wrap at 2^48. While the core
domain is in reset the counters read as zero after the reset ends, and a
_LO read answers ERROR.

From release 1.1 on, the core domain also keeps the index of the most recent
read that was delivered as all zero (uncorrectable data, SLVERR or DECERR). It
takes the index at the core edge at which UNCORR counts the read, or would
count it with COUNT_EN at 0, and sets VALID, whether or not COUNT_EN is set. A
_LO read copies it together with the counters, and LAST_ERR returns that copy
at once, as an _HI register does. A failure counted at the very edge at which
the snapshot is taken is in neither the copied UNCORR nor the copied LAST_ERR,
and the next snapshot holds both. While COUNT_EN stays 1, the LAST_ERR of a
snapshot therefore names the last failure counted in the UNCORR of the same
snapshot.

A core reset clears the live index. The register file clears its copy at the
second hclk edge after core_rst_n falls in releases 1.1 to 1.3 and at the
fourth from release 1.4, or one edge later where the fall lands in a setup
window. A read with its address phase at that edge can still return the
earlier failure. LAST_ERR then reads 0, through the first access after the
core reset ends, until a _LO read takes a new snapshot. Unlike the _HI
registers, which keep the last snapshot through a core reset, LAST_ERR does not
keep a failure whose lookups the reset has lost. hrst_n clears the copy, and
the next _LO read copies the live index again. A memory reset alone does not
change LAST_ERR: a read that the drain drops is issued again and recorded only
if it fails.

A write of INVAL removes the index from the cache. If a read for that index is
pending, its waiting lookups still get the data of that read, but no later
lookup joins it and its data is not installed, so a lookup taken after the
write has completed reads memory again. The write is posted: its data phase ends at once, unless an earlier
invalidate is still running, in which case ahb_hreadyout stays low until that
one has finished. STATUS.INVAL_BUSY is high from an INVAL write until the
invalidate has taken effect in the core (its tag write and its check of the
pending reads) and the core's acknowledgement has returned. A lookup taken at
the FIB port after software has read INVAL_BUSY as 0 sees memory as it was
when the INVAL write began.

STATUS.CORE_READY is high when the core domain is out of reset and its tag
sweep has ended. STATUS.MEM_READY is high when the memory domain is out of
reset and the FIFOs have been flushed. MEM_READY is also low while a core reset
holds the FIFOs. After a reset of the register file alone, both bits read 0 in
a read whose address phase is at the first or second hclk edge after that reset
ends.

In releases 1.0 and 1.1, do not assert the core or memory reset again until
STATUS shows both CORE_READY and MEM_READY. The 1.25 GHz grade and the base
grade from release 1.4 have no such rule: either reset may assert at any time,
in any sequence, with the outcomes
of *Where requests meet*. In the grade the FIFOs run again 24 edges of the
reset domain's clock after its reset releases, and MEM_READY rises after
that.

Resets and the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the register file is in reset, up to the last edge of its release, every
transfer whose address phase falls then gets the two-cycle ERROR response, and
a data phase that is waiting when the register file takes the reset ends with
the ERROR response too. Writes done with ERROR have no effect. At all other
times ahb_hreadyout is high except in the wait cycles named above.

While the core domain is in reset, an INVAL write and a _LO read are answered
with ERROR. In releases 1.0 to 1.3 the register file sees the core reset
through two hclk flops, so the ERROR answers and STATUS.CORE_READY follow the
core reset's assertion and release by up to two hclk cycles. An address phase
up to about 8 ns after core_rst_n rises can then still get ERROR. For release
1.4 see *Reset edges from release 1.4*. An invalidate that is pending when the
core reset asserts is reported done, because the tag sweep after the reset
clears the whole cache.

Test port
---------

=================  ===  =====  ==================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==================================================
test_mode          in   1      0 functional; 1 scan shift or capture
scan_en            in   1      1 shift, 0 capture (with test_mode 1)
test_core_pulses   in   1      capture pulses of core_clk: 0 one, 1 two
test_mem_pulses    in   1      capture pulses of mem_clk: 0 one, 1 two
scan_in            in   24     chain inputs
scan_out           out  24     chain outputs, low in functional mode
=================  ===  =====  ==================================================

Hold test_mode and scan_en at 0 in the router. The scan protocol is given in the
specification under the clock controllers.

Where requests meet
-------------------

===============================================  ============================================================
Case                                             Outcome
===============================================  ============================================================
Two lookups of one index, both missing           One memory read; both get its data, in entry order
A lookup of an index whose read is pending       Joins the read (COAL), unless an INVAL of the index has
                                                 completed since the read started
A lookup of an index being installed             Either joins the pending read or hits the new line; the data
                                                 is the same
Two reads of one set returning together          Both lines are installed, one after the other; with both
                                                 ways full the older line is replaced
Two indices of one set, set full                 The way not filled most recently is replaced
INVAL of an index that is being installed        The line is not valid once INVAL_BUSY has fallen
INVAL of an index not in the cache               No effect on the cache; a pending read is detached
Two INVAL writes back to back                    The second waits until the first invalidate has finished,
                                                 and both indices are removed
Lookup and INVAL of one index in one cycle       The order is free: the lookup may hit the old line
INVAL while the core is in reset                 ERROR response, no effect
Register access while hclk domain is in reset    ERROR response, no effect (from release 1.4, from the
                                                 register file's E3 of hrst_n on)
A read returns SLVERR, DECERR or two bit errors  Every lookup that joined it gets zero; not installed, and
                                                 the next lookup of the index reads again
A failed read and a snapshot at one core edge    From release 1.1: the snapshot holds neither the failure's
                                                 count nor its index; the next snapshot holds both
Two failed reads before a snapshot               From release 1.1: LAST_ERR names the later one
A _LO read in flight when core_rst_n falls       OKAY with the whole snapshot taken before the reset, or
                                                 ERROR
Core reset with reads outstanding                Lookups in flight are lost; responses of reads issued before
                                                 the reset are dropped
Memory reset with reads outstanding              Each pending read is issued again after the reset
Memory reset while read data waits in the block  Data that the core takes by the third core_clk edge after
                                                 mem_rst_n falls is delivered; later data is dropped and its
                                                 read is issued again. Where the synchronizer of the memory
                                                 domain's reset resolves a fall one edge late, data taken at
                                                 the fourth edge may be delivered too. The core takes waiting
                                                 data one edge before the last result of the fill ahead can
                                                 leave, and the result of a lone waiter can leave four edges
                                                 after the take. From release 1.4 the edges count from the
                                                 memory domain's E2 (*Reset edges from release 1.4*), or its
                                                 E3 where the memory side's assertion stage resolves late,
                                                 after which the memory view rises
===============================================  ============================================================

Outside the protocols
---------------------

The reset and test protocols exclude the cases below. The block still behaves
in them as the table gives.

===============================================  ============================================================
Case                                             Outcome
===============================================  ============================================================
A reset port low for less than two cycles of     The domain is in reset until the second rising edge of its
its clock, even for less than one                clock after the port rises (the fourth from release 1.4),
                                                 with the full effect of a reset. From release 1.4, where
                                                 hrst_n is low for less than one cycle, E1 and E2 of its fall
                                                 can also be edges after its rise. A transfer at E1 or E2 is
                                                 then still answered as if no reset had come where its data
                                                 phase ends by E3, and an address phase from E3 to the fourth
                                                 edge after the rise gets ERROR
core_rst_n low for one capture pulse, with the   The core domain is reset in full: lookups in flight are lost
synchronizers bypassed                           without a memory read, and the tag sweep runs
scan_en high again before the capture pulses     A pulse whose PLL edge comes while scan_en is high does not
                                                 reach its domain; one whose edge comes while scan_en is
                                                 still low does
test_mode low for less than one PLL cycle in     No domain is clocked, and both pulse counters are cleared,
shift, with scan_clk and hclk low                so a capture that starts before they have seen scan_en high
                                                 again gives no pulse
===============================================  ============================================================
