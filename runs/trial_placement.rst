Trial synthesis and placement
=============================

The full-size RTL was synthesized flat at the slow corner and placed on the
designed floorplan at the real clock of 889 ps, with scan flops swapped in
after the floorplan and the chains stitched after global placement. The run
decided the size of the pending-miss table, and shows that placed timing
meets the target with margin.

Cell count and PMT_ENTRIES
--------------------------

==========================  ==============  ==============
Synthesis at SS             36 entries      48 entries
==========================  ==============  ==============
cells, macros included      22,570          25,005
registers                   5,378           5,858
area (um2, macros incl.)    16,748          17,073
estimate against 889 ps     met by 2 ps     met by 3 ps
==========================  ==============  ==============

An entry costs about 200 cells, not the 110 that the plan assumed. The layout
of run 3 (below) added 5,676 instances to its 24,647-cell netlist: 2,160 taps,
530 port buffers, 302 scan enable buffers and chain gates, and about 2,500
repair buffers. That gives 30,323 placed instances before the clock trees and
hold repair. Even 48 entries leave
the block far below the planned 48,000 instances, so ``PMT_ENTRIES`` is 48,
the nearest that the accepted range of 16 to 48 allows and well above the 34
that 80 M/s of distinct misses needs. No logic is added to reach a size.

The standard cells take about 3,400 um2 after synthesis, against the 7,000
um2 that the plan first estimated. At 54% of cells and macros over the core
the core is 400.14 x 78.30 um, and the die 402.30 x 80.46 um (5:1).

Placement
---------

Placement used the func constraints at SS with 5% OCV and the setup
uncertainty in, ideal clocks, and estimated wire parasitics. The first run
with 48 entries (below, run 2) still showed scan_clk failing on the scan
outputs, because the chains drove scan_out straight from a flop while the
func constraints time scan_out against scan_clk. The chains now end in an AND
gate with test_mode, so scan_out is low in functional mode as the interface
says. Run 3 also has the reset synchronizer's test bypass built from fixed
cells and the memory ready flag registered, which the crossing check asked
for.

==================  ================  ================
Clock (SS)          Run 2 WNS (ps)    Run 3 WNS (ps)
==================  ================  ================
core_clk_occ        +17.8             +22.6
mem_clk_occ         +97.6             +144.3
hclk_hmux           +1,008.8          +1,000.4
scan_clk            -4,497.6          no endpoint
TNS, all clocks     -100,115          0
==================  ================  ================

Run 3 placed 30,323 instances at 57.6% utilization. A trial global route
after placement left 76 overflowed tracks on 73 gcell edges, most of them on
M4 and M6 beside the centre, where the controller, the PMT and the bank
results meet::

    Layer   Resource   Demand   Usage (%)
    M4        482303   166099     34.44%
    M6        505684   167270     33.08%
    Total    3463404   633938     18.30%

The chains are 24: 19 in the core domain (249 or 250 flops), 4 in the memory
domain (220 or 221) and one in the hclk domain (146). The floorplan and scan
checks pass on this layout.

Checks that failed and what followed
------------------------------------

The placement checks (``make place-checks``) failed on run 2 with 604
supply pins of the scan enable buffers unconnected, because the stitching
script added cells after the grid's global connection. It now connects them,
and run 3 passes. This is the bad input on which that check was seen to fail.

Not run
-------

Clock trees, routing and hold were not run here. The turned data and tag
macros have no pin access (see *First floorplan*), so routing cannot start on
this floorplan.
