Closure of the 1.25 GHz grade
=============================

The grade is the RTL of release 1.1 at a 0.800 ns core clock (*Adjacency
resolver specification*, section "1.25 GHz grade"). Its closure was judged
at placement and after the clock trees before any RTL was changed, run by
run, in the committed flow with the constraints written by
``scripts/grade_sdc.py``. Every run kept scan flops, the instantiated clock
gates, 5% OCV and the grade's setup uncertainty of 24 ps. Runs G1 to G5
are in the runs table.

Trial synthesis and placement
-----------------------------

Synthesis of the release 1.1 RTL against 0.800 ns gave 25,023 cells (5,963
registers, 17,145 um2 with the macros' Liberty area), 208 more than the
24,815 of release 1.1. Its own estimate, with ideal clocks and wires by
fan-out alone, missed by 282.2 ps, all on the 30 reported paths from
``rw_ready`` into ``u_rob.out0_q``, where one net reaches 193 enables. At
889 ps the same estimate of release 1.0's netlist had missed by 128.8 ps,
on the ROB head loop, and placement had closed every path, so the placement
and not this estimate decided.

The trial placement (G2) used the flow of release 1.1 unchanged, with RVT
and LVT and the flow's own pins. Core setup at SS was +9.1 ps with ideal
clocks, so no endpoint failed, and its trial global route overflowed on 23
edges. The classes of the plan review measured as follows (estimated wires,
ideal clocks, SS, ``make grade-placed-path-classes``), beside the grade's
own placement (G5, the pins of release 1.1):

=====================================  =========  =========  ====================================
Path class at placement                G2 (ps)    G5 (ps)    Worst endpoint in G5
=====================================  =========  =========  ====================================
rw_ready into the output buffer        +49.6      +20.8      ``u_rob.out_count_q[0]``
fib_valid into the skid buffer         +47.9      +59.5      ``u_seq.skid0_handle_q[60]``
FIB handshake register into the skid   +105.3     +266.8     ``u_seq.skid0_handle_q[60]``
fib_ready output                       +23.0      +131.5     ``fib_ready``
rw_valid and rewrite data outputs      +68.2      +148.5     ``rw_valid``
counter carries                        +60.4      +64.4      ``u_stats.low_q[0][23]``
PMT issue arbiter into the request     +39.3      +34.8      ``u_pmt.req_index_q[10]``
ROB head loop                          +107.0     +104.5     ``u_rob.head_q[0]``
fill word across the crossing          +98.5      +105.3     ``u_pmt.fill_buffer[117]``
PMT match to allocate                  +112.2     +107.5     ``u_pmt.match_q[7]``
way mux into the resolve register      +38.5      +11.3      ``u_rob.resolve_data_q[78]``
=====================================  =========  =========  ====================================

No class failed at placement. G5's worst placed path, at -20.5 ps (within 5%
of the period, with 3 failing endpoints and -30.6 ps TNS), runs from the hit
flag of bank 3 through the PMT's allocation to ``u_pmt.cur_q``, a path of the
miss allocation that none of the review's classes names. The clock trees,
which the placement takes as ideal, were therefore the open question, and
each run was taken through them.

Thresholds
----------

Release 1.1 uses RVT and LVT. Run G1 also gave timing repair the SLVT
library: repair then swapped 1,034 of 31,343 logic cells to SLVT (3.3%) in the
routed layout and closed setup at +50.3 ps in the flow's extraction (G3),
with the decap cells kept out of SLVT, since the filler placer takes every
flavour that is read (restricting the fill to RVT stopped it with DPL-0050,
no filler for the LVT implant). The trial G2, with RVT and LVT alone, closed
routed setup at +38.1 ps and hold at +10.5 ps with no repair, so no path
needed SLVT, and the repair had spent SLVT where LVT would have served. The
grade reads RVT and LVT alone (G4 on), so its SLVT share is 0 and its
leakage stays near release 1.1's.

Pins
----

G1 placed its pins with the flow's own pin script, which is connectivity
driven inside each interface's span, so the same script on the grade's
netlist moved 513 pins and changed the order of 11 against release 1.1. The
sign-off's frozen check failed on both (``fail pins: 513 changes``,
``fail pin_order: 11 changes``). From G3 on, the floorplan takes every
signal pin from the pin table of release 1.1 (``flow/pins_release_1_1.tsv``,
written by ``scripts/pin_table.py``), and the routed pins match it. The
fixed pins cost setup after the tree: 16.7 ps in G3 against 24.7 ps in G1.

Clock trees and routing
-----------------------

==========================  =========  =========  =========  =========  =========
Flow figure at SS or FF     G1         G2         G3         G4         G5
==========================  =========  =========  =========  =========  =========
libraries                   + SLVT     RVT, LVT   + SLVT     RVT, LVT   RVT, LVT
pins                        flow       flow       1.1        1.1        1.1
setup after the tree (ps)   +24.7      +24.3      +16.7      +19.2      +19.2
setup routed, func (ps)     +27.7      +38.1      +50.3      +25.3      +25.3
setup routed, capture (ps)  +27.0      +38.1      +50.3      +20.4      +20.4
hold routed, worst at FF    +8.5       +10.5      +15.1      +3.2       +7.6
routed repair               none       none       76 hold    none       2 hold
==========================  =========  =========  =========  =========  =========

Each figure comes from the mode stage's own extraction. After the tree, shift
hold at FF missed in every run (by 1.2 to 10.4 ps) and the mode stage padded
it. The routed layout of G4 met every mode with the flow's routed repair,
which pads only ends that miss. Its shift hold of +3.2 ps at FF was short of
the 5 ps by which the mode stage reads shift hold more optimistically than
the sign-off (found at the ECO of release 1.1), so G5 gives the routed
repair a hold margin of 5 ps, as the ECO did. That added two hold buffers,
and hold rose to +7.6 ps.

The FIFO fix (G6)
-----------------

The cut-down flush model found a fault of release 1.1 at its own clocks (a
second reset during a flush, with a crossing that resolves late, reads a
request twice; *Protocol models*), and the grade takes the fix, the FIFO
flush as a four-phase request and acknowledge (``grade/40_async_fifo.patch``).
Synthesis then gave 25,656 cells, 633 more than G5. The flow was otherwise
unchanged. After the tree setup was +17.7 ps at SS. On the routed layout the
mode stage read +15.6 ps in func and +7.8 ps in capture at SS, and shift hold
+2.6 ps at FF before its repair changed one cell.

The sign-off reads the layout more favourably than the mode stage, as in G5:

=====================================  =========  =========
Sign-off figure                        G5         G6
=====================================  =========  =========
setup at SS, func and capture          +30.5 ps   +28.6 ps
setup at SS, shift                     +195.0 ps  +189.5 ps
hold at FF, func and capture           +13.1 ps   +13.1 ps
hold at FF, shift                      +2.7 ps    +9.1 ps
worst setup path                       counter    counter
=====================================  =========  =========

G6's worst setup path is again a counter's 24-bit half (``u_stats.low_q[3]``),
and its worst hold path the request FIFO's write pointer into its
synchronizer. The locked bench passes every run on G6's RTL but the one that
fails on release 1.1's RTL at this period (design review GR-5), and the
crossings check passes with the new flags named in the grade's configuration.

The reset views (G7 to G10)
---------------------------

Release 1.3 replaces the grade's FIFO flush with the counted reset views
(*1.25 GHz grade* in the specification), which the flush and message models
decide with resets of either domain in any state. Synthesis gave 25,118
cells (5,933 registers), and the placement (G7) closed with +23.2 ps at SS
and no failing endpoint, so the views cost nothing at placement.

After the tree, two things failed in the mode stage, neither of them a path
of the plan review:

* The AXI R channel. With the new placement, RVALID's path through the beat
  enable to the 137 capture flops was the worst functional path (+1.9 ps at
  SS, -5.0 ps in capture), and the hold buffers of the data bits (three
  BUFx4 after the capture mux, from the tree stage's repair of the data
  inputs' hold) sat on it. The test-mode hold repair then padded shift hold
  to the flow's 15 ps and buffered RVALID at its input, which took 37 ps
  from func (1.9 to -35.0 ps), and the capture setup repair that followed
  resized 20,142 cells and left func at -189.3 ps, so the stage stopped.
  Two changes followed. The capture registers now load at every edge with
  RREADY high (``grade/41_axi_capture.patch``), so RVALID reaches the valid
  flop alone; and the tree stage pads test-mode hold to 5 ps, the routed
  repair's margin (``TREE_TEST_HOLD_MARGIN``). After both, the tree stage
  read +24.7 ps in func and +17.7 ps in capture at SS.
* The routed hold repair swapped the buffer between scan_in[0] and the first
  flop of its chain, 90 um away, for a delay cell (HB1xp67), and the sign-off
  read 0.446 ns of slew there against the 0.32 ns limit (G8, G9). A routed
  hold repair with -skip_size_down still made the swap, so the routed repair
  now keeps every cell of the routed layout and pads with new cells only
  (``ROUTED_HOLD_KEEP_SIZES``). G10 added two hold buffers and passed the
  slew check.

G8 held and cleared the FIFO sides from flops of their own clocks alone, for
the fresh review's finding on a reset that asserts at a push edge (design
review RC-1). That version let a word move at the first edge of the own
reset, which the FIFO unit bench's rule forbids and neither model covers, so
G9 went back to the decided views and the finding stays open.

==============================  =========  =========  =========
Flow figure (mode stage, ps)    G7 tree    G9 routed  G10 routed
==============================  =========  =========  =========
setup at SS, func               +24.7      +34.0      +34.0
setup at SS, capture            +17.7      +30.0      +30.0
hold at FF, shift               +9.9       +7.7       +7.7
hold at FF, func                +15.0      +10.9      +10.9
==============================  =========  =========  =========
