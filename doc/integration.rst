Adjacency resolver integration
==============================

The adjacency resolver is a hard block of 432.000 x 86.400 um with its origin
at the lower left corner. It is placed between the memory hub to the south and
the counters block to the north, with the FIB stage to the west and the rewrite
stage to the east. Its signals are routed on M1 to M7 and its supply grid runs
up to M9, so nothing of the chip may be routed over it.

Release 1.5 is handed off in two grades, each as a full layout that drops
into release 1.1's place in the slice floorplan. The base grade
(``adj_resolver_1g125``) runs core_clk at 0.889 ns, and ``make
base-handoff`` writes its views into ``build/base/handoff/``. The 1.25 GHz
grade (``adj_resolver_1g25``) runs core_clk at 0.800 ns with FIB and rewrite
budgets of 320 ps (40% of the period), so its constraints and timing models
are those of a faster chip clock, and ``make grade-handoff`` writes its views
into ``build/grade/handoff/``. Every other clock, budget and port is the same
in both. Nothing there is committed. Both grades hold the same RTL and keep
the outline, pins, pin order and the M8 and M9 straps of release 1.1. Their
cells, macros and grid below M8 are their own, so the GDS, netlist,
parasitics and timing models of a grade replace those of an earlier release
as a set. Either grade takes a reset of the core or memory domain at any
time, in any sequence (*Interface*). Where a figure differs between the
grades, both are given.

===============================  ==============================================================
File                             Contents
===============================  ==============================================================
gds/adj_resolver.gds             the signed-off layout, with the 12 macros as empty cells
lef/adj_resolver.lef             abstract: outline, signal pins, supply pins on M8 and M9,
                                 obstructions over the whole outline on M1 to M7
lib/adj_resolver_MODE_C.lib      timing model of mode MODE (func, shift, capture) at corner
                                 C (ss, ff, tt)
sdc/adj_resolver_MODE_C.sdc      constraints of the block alone in mode MODE, with the port
                                 budgets resolved to numbers at corner C
spef/adj_resolver_C.spef         parasitics extracted from the routed database
verilog/adj_resolver.v           netlist without fill, decap and tap cells, for timing and
                                 simulation
verilog/adj_resolver_phys.v      netlist with every cell and the supply connections, for LVS
scan/adj_resolver_chains.tsv     the scan chains in shift order
manifest.sha256                  checksums of the views above
===============================  ==============================================================

The corners are SS (0.63 V, 100 C), FF and TT of the kit's standard cells.
The macros have a typical timing view only, which every corner uses with a
10% derate, so every figure that passes through a macro is an estimate.

Layout and abstract
-------------------

The GDS holds the 12 macro instances as references to empty cells, because
the kit has no layout for them. Merge their layouts before you run DRC or
LVS on the chip:

==================  =====  ======================================================
Cell                Count  Instances in the netlist and DEF
==================  =====  ======================================================
fakeram7_256x256    4      ``u_bankN.u_data.g_256x256.u_macro`` (N = 0 to 3)
fakeram7_256x32     4      ``u_bankN.u_tag.g_256x32.u_macro`` (N = 0 to 3)
fakeregfile_128x64  4      ``u_pmt.u_context.g_128x64.u_macro``, and
                           ``u_rob.U.g_128x64.u_macro`` (U = u_handle, u_adj_lo,
                           u_adj_hi)
==================  =====  ======================================================

The abstract blocks M1 to M7 over the whole outline. The signal pins lie
inside that obstruction on the die edge, as in the kit's own macros, and are
reached from outside. Each pin is 0.024 um wide and 0.084 um deep, on M4 at the
west and east edges and on M5 at the north and south edges. The hand-off check
compares every pin of the abstract with the routed DEF by name, direction,
layer, edge and position.

Pin map
~~~~~~~

The column *At* gives the position along the edge: y for the west and east
edges, x for the north and south edges.

.. include:: pin_map.inc

Regenerate the table with ``make handoff-pin-map HANDOFF_RUN_NAME="run N"``.

Power
-----

VDD and VSS are pins of the abstract on M9 and M8. Both layers carry nothing
but the supply.

======  =====  ==============================================  =========================
Pin     Layer  Straps                                          Extent (um)
======  =====  ==============================================  =========================
VDD     M9     41, 1.6 um wide, at x = 4.08 + 10.596 k         y = 1.071 to 85.329
VSS     M9     41, 1.6 um wide, at x = 0.88 + 10.596 k         y = 0.88 to 85.329
VDD     M8     9, 1.6 um wide, at y = 4.08 + 9.78 k            x = 3.704 to 429.52
VSS     M8     9, 1.6 um wide, at y = 0.88 + 9.78 k            x = 0.88 to 427.624
======  =====  ==============================================  =========================

The positions give the lower or left edge of each strap, for k = 0 upward.
The straps run from end to end of the block, so both ends are fed, and the
last M9 pair lies over the ROB register files at the east end. M9 is the top
routing layer of the kit, so the chip feeds the block from above, through V9
from its pad layer. The block's static IR figure assumes a source along every
M9 strap, so feed all 82 straps, and feed them along their length rather than
at one point, because M9 is thin.

The block takes 3% of the supply on each rail (21 mV of 0.7 V at the typical
corner of the static drop check), measured from its M9 pins to the cells.
Drops in a hierarchy add, so the chip's grid, bumps and package must hold the
drop up to the M9 pins within the rest of the chip's budget. The sign-off of
release 1.5 read 1.30% on VDD and 1.43% on VSS (9.1 and 10.0 mV) in the base
grade and 1.30% and 1.23% in the 1.25 GHz grade, at clock buffers of the
macros, with ideal sources on the M9 pins. These figures are estimates, since the macros' power is their typical Liberty power plus an
assumed 6, 2 and 3 mW for the 256x256, 256x32 and 128x64 views.

Clocks
------

Each clock enters on the south edge. core_clk and mem_clk pass through their
clock controllers (see *Clock controllers*) and hclk through the hclk test
mux, and each tree starts at the output of that cell. In test mode scan_clk
enters all three. The figures below come from the clock report of each
release 1.5 layout (``make base-own-checks``, ``make grade-own-checks``),
with the wires extracted and one corner loaded at a time. Insertion counts
from the root, and skew is the spread over every sink of the tree, macros
included. The trees below the roots are the same in every mode, and the
report gives the same figures in func, shift and capture to within 0.2 ps.

========  ================================  =====  ===========  ==============  =====  ==============  =====
Clock     Root                              Sinks  Grade        Insertion, SS   Skew   Insertion, FF   Skew
========  ================================  =====  ===========  ==============  =====  ==============  =====
core_clk  ``u_occ_core.u_out_mux.u_cell``   4852   base         185.3 to 226.0  40.8   110.2 to 144.7  34.5
                                                   1.25 GHz     210.8 to 245.2  34.5   127.7 to 155.4  27.7
mem_clk   ``u_occ_mem.u_out_mux.u_cell``    904    base         206.9 to 218.3  11.4   119.0 to 130.5  11.5
                                                   1.25 GHz     224.4 to 240.2  15.8   127.5 to 144.3  16.7
hclk      ``u_hclk_mux.u_cell``             184    base         253.5 to 257.4  3.9    149.2 to 153.9  4.7
                                                   1.25 GHz     279.4 to 282.7  3.4    159.8 to 165.2  5.4
========  ================================  =====  ===========  ==============  =====  ==============  =====

All figures are in ps (func mode). The memory and hclk roots are delayed so
that, at FF, their trees reach their registers within 5 ps of the core tree
on average, which scan shift needs. The timing models carry the latency from
each clock pin to its sinks as ``max_clock_tree_path``, which a clock tree
tool can balance against.

Timing models and constraints
-----------------------------

Each model was written in a session with one corner loaded, from the resolved
constraints of its mode, because with several corners loaded the fast model
takes the slow clock-to-output and hides hold at the top. The constraints have
no driving cell on the clock ports, so that no driver is counted into the arcs.

Load one model for each mode and corner, as you would a standard cell. Apply
the chip's 5% early and late derates to the block's instance as to any cell.
The clock-to-output arcs of the model are nominal, so the derate gives them
their variation, while the setup and hold tables already hold the block's own
derates, which a cell-delay derate does not touch. The check confirms that a
top holding only the model, with the global derates set, times the FIB and
rewrite ports within 5 ps of the routed block timed flat with the same
constraints.

Port budgets count from the mean clock arrival at the port registers, as
*Port budgets* in the specification defines. The committed constraints find
that arrival with a procedure of the sign-off command, so the hand-off SDCs replace
it with numbers. Each SDC names a reference register and gives its early and
late arrival in a comment above the port delays. The delays count from the
clock's edge at its port, so they differ between corners:

===============  ==========  ==================  ===================  ==================  ===================
Interface        Budget      Input, SS           Output, SS           Input, FF           Output, FF
===============  ==========  ==================  ===================  ==================  ===================
FIB, rewrite     355 / 0     712.4 / 304.3       50.7 / -357.4        565.1 / 180.8       174.2 / -210.1
AXI read         500 / 0     871.1 / 315.5       184.5 / -371.1       714.3 / 183.9       316.1 / -214.3
AHB-Lite         2000 / 0    2306.7 / 264.7      1735.3 / -306.7      2180.9 / 157.1      1842.9 / -180.9
===============  ==========  ==================  ===================  ==================  ===================

Each entry gives the maximum and minimum delay in ps, in the functional SDC of
the base grade of release 1.5. In the 1.25 GHz grade the FIB and rewrite budget is 320 / 0
ps, and its hand-off SDCs resolve the delays from its own trees. An input times exactly as under the committed
constraints. An output loses the common-path credit that the committed
constraints give between the launching register and the reference register,
so its slack in the hand-off SDC reads up to 52 ps worse at SS and 32 ps worse
at FF in the base grade (60 and 34 ps in the 1.25 GHz grade). The exception reasons of the committed constraints stand in the SDCs as
comments.

The models differ from flat timing in three ways that you must allow for:

* The model holds each input's wire inside the block as a lumped pin
  capacitance. Your driver then sees the whole wire at once and reads slower
  than into the real wire, so setup at the FIB inputs reads up to 14 ps worse
  than flat timing (13.7 ps at fib_handle[60], at SS with the BUFx4 driver of
  the budgets, in the base grade's hand-off check, and 11.9 ps in the
  grade's), and hold better by about as
  much (12 ps in the check's first trial, on an earlier layout). Keep 15 ps of hold margin at the FIB inputs, or
  time those paths flat with the netlist and SPEF.
* The setup tables leave out the delay of the input's own wire, up to 4 ps on
  the longest FIB port nets.
* The model leaves out the exceptions that end on a pin or a port (``-to``),
  so the paths that they cover keep the stricter default checks. In capture
  these are the scan outputs, whose hold the committed constraints cut and
  whose setup they bound at 889 ps (800 ps in the grade).

A model has no timing arc at the constant outputs and unread inputs listed
below, nor at test_mode and scan_en, which case analysis holds. In func it has
none at scan_clk, which reaches no register, nor at the scan outputs, which
test_mode holds low. In shift and capture it has none at the three resets,
which the constraints hold high, nor at hclk, which the test mux leaves
unused. The check holds every model to exactly this list.

Resets
------

Each domain has its own reset port. The ports of the domain stop as it
falls, the logic takes the reset at the third edge of the domain's clock, and
the domain leaves reset at the fourth edge after the port rises (*Interface*,
"Reset edges from release 1.4"). You can reset any one domain alone, in
mid-traffic, and the other two keep running.

* mem_rst_n is also ARESETn of the AXI link. Drive the hub's reset of that
  link from the same signal, so that both ends abandon outstanding reads
  together.
* Hold each reset low for at least two cycles of its own clock while that
  clock runs.
* In scan shift and capture the reset synchronizers are bypassed, so hold
  every reset port high throughout a test.

Because the ports stop at once and the logic takes the reset later, a handshake in between can be taken on one side
and refused on the other, and a port that falls within a neighbour's setup
window can leave that neighbour's flops split. Each neighbour must therefore
clear, asynchronously and from the same reset, every flop that reads one of
these ports or decides whether a transfer happened:

================  ===========  ==============================================================
Neighbour         Reset        Flops to clear
================  ===========  ==============================================================
FIB stage         core_rst_n   the flops that read fib_ready: its read pointer or the valid
                               flag of the descriptor that it offers
Rewrite stage     core_rst_n   the flops that read rw_valid: its valid flag and whatever
                               counts or steers the results it takes. Its data flops may
                               then hold any value, since nothing reads them while invalid
Memory hub        mem_rst_n    its AXI read channel state (ARESETn): the flops that read
                               axi_arvalid and axi_rready. Its R channel data (RDATA, RID,
                               RRESP, RUSER) must not change as ARESETn asserts, so that a
                               beat that the block takes at that edge is whole
AHB master        hrst_n       HRESETn of the master or the interconnect that drives the
                               register file's address and data phases
================  ===========  ==============================================================

A neighbour on another reset, or one that clears these flops synchronously,
can take half of a transfer when the reset falls within its setup window.

Test protocol
-------------

The block has 24 scan chains, each in one clock domain, with scan_in[n] and
scan_out[n] on the south edge. scan_out is held low while test_mode is 0.
Both grades of release 1.5 have the same chains by domain and length,
though the flops on each are stitched by location in each layout:

======  ======  ===========  ===================
Domain  Chains  Length       Flops
======  ======  ===========  ===================
core    19      253 to 254   4,809
mem     4       221 to 222   885
hclk    1       168          168
======  ======  ===========  ===================

Every scan flop (SDFHx1) has an inverting output, so a chain of odd length
delivers its data inverted. The chain file gives each chain's domain, ports
and flops in shift order, from scan_in (position 0) to scan_out. The
controllers' own flops and every synchronizer flop are not on a chain.

==========  =========  =======  ====================================================
Mode        test_mode  scan_en  Clocks at the registers
==========  =========  =======  ====================================================
func        0          0        core_clk, mem_clk, hclk
shift       1          1        scan_clk everywhere
capture     1          0        one or two pulses of core_clk and of mem_clk from the
                                controllers; the hclk domain on scan_clk
==========  =========  =======  ====================================================

test_core_pulses and test_mem_pulses set the capture pulses of each
controller: 0 gives one pulse and 1 gives two. Set them during shift and hold
them while the controllers count. Keep core_clk and mem_clk running
throughout a test, because every capture pulse is cut from them.

=======================================================  ============================================
Rule                                                     Minimum
=======================================================  ============================================
scan_en changes only while scan_clk is low               --
scan_en low before the first capture pulse is expected   16 PLL cycles (the pulses follow 3 to 5
                                                         cycles after the fall)
scan_en high again after the last capture pulse          4 PLL cycles
test_mode changes only while scan_clk is low and         20 PLL cycles with scan_en 1 and scan_clk
scan_en is 1, with scan_clk stopped                      stopped
scan_clk pulses after test_mode rises, before the        4
first shift clock is relied on
scan_clk pulses with scan_en 1 after test_mode falls,    2 (or a reset of the domain instead)
before the PLL clock is relied on
=======================================================  ============================================

Outside a test, hold test_mode and scan_en low.

Constant and unread ports
-------------------------

=====================================  ===========  ==================================================
Ports                                  Kind         Reason
=====================================  ===========  ==================================================
axi_araddr[3:0], axi_arlen,            constant     every read is one 16-byte INCR beat at index x 16
axi_arsize, axi_arburst                output
axi_rresp[0]                           unread       EXOKAY counts as OKAY
axi_rlast                              unread       every read has one beat
ahb_haddr[1:0]                         unread       the register file ignores address bits 1:0
ahb_htrans[0]                          unread       transfers are told apart by HTRANS[1] alone
ahb_hwdata[31:20]                      unread       no register field lies above bit 19
=====================================  ===========  ==================================================
