First floorplan
===============

The first floorplan was built from the first synthesized netlist
(``make floorplan``) and checked with ``make floorplan-check``, which runs
the grid check on each supply net, counts the grid's vias on every macro and
looks for an access point on every macro pin. The grid passes. The pins of
the eight turned macros have no access, so the layout cannot be routed as
planned.

Outline
-------

The synthesis report's area (16,776 um2) includes the Liberty areas of the
twelve macros (13,484 um2). The first outline took the whole figure as cell
area and counted the macros twice, which gave a die of 537.30 x 107.46 um
and a placed utilization of 31.5%. With the standard cells alone (3,292 um2)
the die is 402.30 x 80.46 um, and the placed design fills 56.4% of the core.

=============================  ==================  ==================
Figure                         Macros counted      Cells alone
                               twice
=============================  ==================  ==================
die (um)                       537.30 x 107.46     402.30 x 80.46
core (um)                      535.14 x 105.30     400.14 x 78.30
utilization after placement    31.5%               56.4%
=============================  ==================  ==================

The data macros (84 um) cannot stand upright in a 78.3 um core, so turning
them is no longer a choice. The east end is 38 um wide, so the three ROB
register files stand in two columns there, two in the column at the east
edge and one beside it.

Power grid
----------

Both supply nets are connected, and the stacked vias from the M6 straps land
on the M4 stripes of every turned macro::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    u_bank0.u_data.g_256x256.u_macro R90  VDD  1344 vias
    u_bank0.u_data.g_256x256.u_macro R90  VSS  1356 vias
    u_bank0.u_tag.g_256x32.u_macro R270 VDD   227 vias
    u_bank0.u_tag.g_256x32.u_macro R270 VSS   227 vias

The other banks give the same counts, and the register files 52 to 108 vias
for each net.

Pin access
----------

No pin of a turned macro has an access point, while every pin of the upright
register files has one::

    #access points         = 630
    #stdCellPinNoAp        = 2356
    [ERROR DRT-0073] No access point for u_bank1.u_data.g_256x256.u_macro/rd_out[0]
    (fakeram7_256x256). 2356 pins have none (fakeram7_256x256/addr_in[0] W: 4, ...

The first attempt placed the macros on the row grid alone, and the router
reported that the pins lay on no track. The macros are now moved along the
placement grid until their pins lie on the M4 and M5 tracks, and the router
then reports them shut in. In a test layout with the same macro placement
they stay shut in without the power grid, with the macro obstruction cut
back from the pin edge in a copy of the LEF, and with an extra M4 to M5 via
that fits inside the pin. The M4 pins sit at the
edge that now faces south, across the preferred direction of M4, and each
has a supply stripe of the macro 0.024 um behind it. A wire or via that
enters the pin leaves an M4 line end against that stripe and breaks the
end-of-line rules.

A layout with one data macro and 34 connected pins shows the same thing in
detailed routing. Turned by 90 degrees it keeps 77 violations at the pins
after four rounds (shorts, spacing and end-of-line keep-out on M4). Upright,
it routes with none.

=================================  ==========  ==========
One data macro, 34 pins            Upright     Turned
=================================  ==========  ==========
violations after detailed route    0           77
=================================  ==========  ==========

Open
----

The plan must change before routing. The outline is too low for upright
data macros, so either the macros get a view whose pins suit the turned
orientation, or the floorplan puts them upright in a taller outline. Neither
is tried here. Detailed routing of the whole design, IR drop and the early
sign-off were not run on this floorplan.
