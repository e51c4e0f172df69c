RTL freeze
==========

The RTL is frozen at commit b623480 ("Count results taken at the port one
edge late in the ROB"). From here on an RTL change needs a reason from a
report, a review or a failing test, and is recorded here.

The first routed layout (run 7) and the first whole sign-off left no failure
that calls for an RTL change: the test-mode timing misses come from the
constraints and from repair in functional mode alone, the IR drop from the
grid, and the mutant survivors from what the bench can reach within the test
protocol.

Changes after the freeze
------------------------

=======  ====================================================================
Commit   Change and reason
=======  ====================================================================
7f8eb67  ROB capacity. The requirements hold up to 128 lookups in flight, but
         the ROB raised its free flag only while at most 125 were between
         sequence and exit, because the sequencer sees the flag two edges
         late. The ROB now sends the number of free order numbers, held at
         3 (``order_room``), and the sequencer takes off the lookups in S1
         and S2, which the count has not seen, so that exactly 128 can be in
         flight. No stage is added and the hit latency stays 8 cycles. The
         bench run ``rob_full`` holds 128 lookups behind one miss and shows
         the 129th waiting until one exits. Synthesis gives 24,668 cells
         (5,866 registers); equivalence of the synthesized netlist with the
         RTL and of the routed netlist with the synthesized one passes.
=======  ====================================================================

Outline
-------

The outline follows from the upright data macro, not from the cell area,
because no 5:1 core that holds an upright 84 um macro reaches 54% with the
frozen cells (see *Macro pin access*). It is fixed as:

========  =====================  ==========
Outline   Width x height (um)    Area (um2)
========  =====================  ==========
die       432.000 x 86.400       37,324.8
core      429.840 x 84.240       36,209.7
========  =====================  ==========

The core starts 1.08 um inside the die on every side (``flow/config.mk``).
With the frozen netlist's 3,631 um2 of cells and 13,700 um2 of macros, the
floorplan starts at 47.9% and the routed layout fills 50.7%.
