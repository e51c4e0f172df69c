IR grid
=======

Run 7 signed off everything but the static drop: 8.73% on VDD and 9.76% on
VSS against 3%, at the ROB handle file on the east edge. The same flow,
rebuilt from the frozen netlist in a separate run folder with the run 7 grid,
gave 8.74% and 9.77% at the same place. The static drop check alone was then
run on each new grid, through a scratch copy of the sign-off configuration
that points at that folder's DEF.

Cause
-----

The check runs at the typical corner (0.70 V, so 3% is 21 mV) on 107.5 mW,
and it feeds each rail over all of its M9 straps. Each register file draws
9.19 mW, or 13.1 mA. The check's current file shows how it reached the handle
file: its 45 M4 stripes met a single M5 strap (x = 422.77 um), which took its
current from six core M6 straps, and the nearest M7 strap stood at
x = 413.8 um, 9 um to the west, with none over the file. The check takes
about 0.4 ohm a square on every layer from M5 up, so those 9 um of 0.288 um
M6 straps alone come to about 26 mV. Denser M9 straps, as in the trial,
could not shorten that run.

Attempts
--------

Each grid went through floorplan, placement, the clock tree, global and
detailed routing and the final stage, and then through the static drop
check. Overflow is that of the final global route (tracks over capacity, all
edges with free tracks).

=======  ==========================================  =====================  =====================  =========================  ============
Grid     Change                                      VDD                    VSS                    Peak                       Overflow
=======  ==========================================  =====================  =====================  =========================  ============
run 7    M9 every 43.2 um from the west end          8.74% (61.2 mV)        9.77% (68.4 mV)        u_rob.u_handle             26 (M6 22)
1        M8 every 9.78 and M9 every 10.596 um from   5.52% (38.7 mV)        5.69% (39.8 mV)        u_rob.u_handle             25 (M6 23)
         end to end, M5 every 2.7 um over macros
2        1, plus M7 over every macro                 1.26% (8.8 mV)         0.95% (6.7 mV)         cells west of the context  23 (M6 23)
                                                                                                   file, u_rob.u_handle
3        2, with core M6 every 10.8 um and M6        2.03% (14.2 mV)        2.16% (15.1 mV)        cells on the top row       17 (M6 17)
         every 5.4 um over the narrow macros alone                                                 east of data macro 2
4        3, with the core M6 end to end              1.37% (9.6 mV)         1.45% (10.1 mV)        cells on the top row       16 (M6 16)
                                                                                                   east of data macro 2
=======  ==========================================  =====================  =====================  =========================  ============

The worst drop of each load, the higher of VDD and VSS (mV):

=======  ===========  ==========  ==============  ====================  =======
Grid     data macros  tag macros  context file    ROB files             cells
=======  ===========  ==========  ==============  ====================  =======
run 7    10.9         19.0        25.9            68.4                  50.4
1        4.0          8.4         12.0            39.8                  15.3
2        2.2          2.8         6.7             6.7                   8.8
3        3.6          2.8         6.8             6.8                   15.1
4        3.1          2.8         6.8             6.8                   10.1
=======  ===========  ==========  ==============  ====================  =======

Grid 1 fed both ends of the block from M8 and M9 and put three M5 straps of
each net over every macro. The context file and the west ROB file, which
have a core M7 strap within a few microns, fell to 12 and 19 mV, but the two
east ROB files stayed at 32 and 40 mV. Their current still ran along M6 from
the M7 strap at x = 413.8 um, which confirmed the cause. Its 2 um macro halo
also cut the core M5 straps off the rails of the row beside each register
file (PDN-0257), so grid 2 uses a 1 um halo.

Grid 2 gave every macro its own M7 straps (two pairs over each register file
and tag macro, one every 10.8 um over the data macros), joined to M6 below
and to the M8 mesh above. Every macro then fell to 7 mV or less. The worst
point moved to the clock buffers of the macros west of the context file, at
8.8 mV.

Grid 2 left over half of the limit unused, while M6, the busiest signal layer,
held all of the overflow. Grid 3 therefore halved the core M6 straps and kept
M6 every 5.4 um over the register files and tag macros alone. Overflow fell
from 23 to 17 tracks, and every macro stayed within 7 mV, but the top row
east of data macro 2 rose to 15.1 mV: the top core M6 pair stood 7 um below
it, so the clock buffer there reached M6 through 7 um of a 0.12 um M5
strap. Grid 4 spaces the core M6 pairs from end to end like M8 and M9, so
that a pair lies over the top and bottom rows.

Grid 4 brought the top row to 10.1 mV and overflow to 16 tracks, and every
macro stays within 7 mV. It is the grid of the flow. The worst point is still
the clock buffer on the top row east of data macro 2, at about half of the
limit. The register files, at 5 to 7 mV, lie below the hand budget of 11 mV
in the power grid section of the specification, which counts every via
crossing as if it carried an equal share.

The drop map of grid 4 (VDD above, VSS below, from the check's voltage
files) is in doc/images/ir_grid.png. On the same layout the sign-off's grid,
macros and routing checks pass: each supply net is in one piece, every supply
pin of every macro reaches it, and the router's checker finds no violation,
short or open with the grid's wires included::

    pass rules: 0 violations
    pass shorts: 0 shorts

Report lines
------------

Run 7 grid::

    fail drop/VDD: 8.7437 % (at most 3), 61.2 mV at u_rob.u_handle.g_128x64.u_macro (426.652, 68.64)
    fail drop/VSS: 9.7701 % (at most 3), 68.4 mV at u_rob.u_handle.g_128x64.u_macro (426.652, 68.256)
    note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 10 pin shapes on M9

Grid 4::

    pass drop/VDD: 1.3653 % (at most 3), 9.56 mV at clkbuf_macro5343 (289.602, 85.05)
    pass drop/VSS: 1.4456 % (at most 3), 10.1 mV at clkbuf_macro5343 (289.602, 85.32)
    note: static, with ideal supplies: VDD over its 41 pin shapes on M9; VSS over its 41 pin shapes on M9

Not checked
-----------

* The grid's vias and wide straps were not checked against the kit's DRC
  deck, which runs only at the whole sign-off. They keep the cut pitches that
  passed it at run 7 (0.078 um on V6, 0.114 um on V8), and the detailed
  router ended with no violation on every grid.
* The tree, route and final stages ran without the stage that times and
  repairs the test modes, and timing was not judged.
* The check feeds each rail over all of its M9 straps as ideal sources, so
  the drop along M9 and in the bumps above it is not in these figures.
* The figures rest on the macros' typical views, so they are estimates.
