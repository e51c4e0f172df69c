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
