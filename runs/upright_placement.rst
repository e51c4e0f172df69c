Upright placement
=================

Runs 4 and 5 put the 48-entry netlist on the upright floorplan in the
committed flow: floorplan, scan swap, global placement, stitching and detailed
placement, with the func constraints at SS, 5% OCV, the setup uncertainty,
ideal clocks and estimated wires.

Run 4 missed setup on the core clock by 200 ps. Every failing path started at
rw_ready and ended in the ROB's in-flight counter::

    Startpoint: rw_ready (input port clocked by core_clk_occ)
    Endpoint: u_rob.in_flight_q[6]$_SDFF_PP0_
      355.00  input external delay
      ...     seven full adders of the count, 524 to 910 ps
      997.69  data arrival time
      797.40  data required time
     -200.29  slack (VIOLATED)

The port budget leaves 507 ps inside the block, and the count added the taken
result to the new lookup in one ripple adder after a long wire from the east
edge. The ROB now registers the take and counts it one edge later, which only
holds an order number back for one cycle.

==================  ================  ================
Clock (SS)          Run 4 WNS (ps)    Run 5 WNS (ps)
==================  ================  ================
core_clk_occ        -200.3            +36.2
mem_clk_occ         +168.9            +142.4
hclk_hmux           +1,163.7          +1,222.0
core_clk (PLL)      +222.7            +249.8
mem_clk (PLL)       +301.3            +280.3
TNS, all clocks     -482.7            0
==================  ================  ================

The worst path of run 5 runs from the core reset synchronizer to rw_valid, at
the east edge, because every ready and valid output is gated by its domain's
synchronized reset (+36.2 ps). Run 5 placed 33,629 instances (4,754 of them
taps, since every row is cut by the upright macros) at 50.2% utilization, all
RVT and LVT with no SLVT. A trial global route left 6 overflowed tracks on 6
gcell edges.

The placement checks, the floorplan check (with the utilization listed as a
miss) and the scan check pass on run 5: 24 chains, 19 in the core domain of
249 or 250 flops, 4 in the memory domain of 220 or 221 and one of 146 in the
hclk domain, with the 90 controller and synchronizer flops off the chains.

Not run
-------

Clock trees, hold repair, routing and sign-off timing were not run in the
committed flow.
