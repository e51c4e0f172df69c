Macro pin access
================

The first floorplan turned the data and tag macros so that their 84 um and
42 um sides run east to west, and not one of their 2,356 pins had an access
point. This study tried to reach the turned pins, then built the floorplan
with upright macros and took it through detailed routing. It decided the
floorplan now in the specification. The runs used a frozen copy of the
48-entry netlist (about 3,590 um2 of cells) and six threads.

Cause
-----

Every pin of the kit's fakeram macros is a 0.024 um square on M4 at the
macro's west edge, and the macro's M4 supply stripe ends 0.024 um behind each
one. A wire or via enclosure that enters a pin across M4 leaves a line end
against that stripe, below the 0.04 um end-to-end rule of M4. Only an entry
along M4 (east-west) is legal, which an upright macro allows and a turned one
does not. None of these found an access point on a turned macro: no power
grid, the obstruction trimmed in a scratch copy of the LEF, a via inside the
pin, and the pin access command with vias inside pins from M3 or M4 up to M5.
A single turned data macro with 34 connected pins kept 77 violations after
detailed routing, and none upright. Every fakeram of the kit has its pins the
same way. Allowing M4 wires across their preferred direction would need a
changed technology file, which the project does not make.

Upright floorplan
-----------------

The core is the lowest whole number of rows that holds an upright data macro
(312 rows, 84.24 um), and the die 432.00 x 86.40 um, exactly 5:1. The data
macros of each bank pair face one another across a 20 um pin channel, with
the tag macros back to back between them.

============================================  ===========  =============  =============
Figure (SS unless named)                      Turned       Upright,       Upright,
                                                           first          final
============================================  ===========  =============  =============
pins without an access point                  2,356        0              0
utilization at the floorplan                  54.2%        47.7%          47.7%
core_clk_occ WNS / TNS after CTS (ps)         -9.1 / -14   -75.8 / -110   --
core_clk_occ WNS / TNS after global route     no access    -89.0 / -93    --
global route overflow (edges)                 --           15             10
detailed route violations (router's check)    --           --             0
core_clk_occ WNS after routing (ps)           --           --             +16.8
mem_clk_occ WNS after routing (ps)            --           --             +0.8
core_clk_occ hold at FF after routing (ps)    --           --             -14.5
============================================  ===========  =============  =============

The only failing paths after the tree in the first upright version ran from
the core reset synchronizer to fib_ready and rw_valid, at the two ends of the
block. A second version with a 20 um west band and most of the free width in
the centre left detailed routing at 607 violations after four rounds, all at
the pin columns of two register files. The register file's M4 obstruction
stops 0.1 um short of its pin edge, and where the M5 track above the pin
column was free the router dropped a via onto every pin of that one track.
Moving the register files half an M5 pitch (0.024 um) west, off the M5
tracks, routed with no violation in five rounds (3,330, 588, 153, 36, 16,
0), with 353,034 um of wire and 328,448 vias.

Hold at FF missed by 14.5 ps on 225 endpoints, most of them macro data inputs
(tag wd_in, ROB handle wdata_in) and fib_index, because the flow then had no
hold margin. The clock latency of core_clk_occ was at most about 265 ps from
the port, with about 63 ps of skew.

Decision and what it costs
--------------------------

The macros stand upright. The 54% starting utilization of the requirements
cannot be met by any 5:1 outline that holds an upright data macro with this
cell area, so the floorplan starts at 47.7%. That stands in the pending list
under ``floorplan_utilization``, and the floorplan check reports it as a
listed miss.

Not run
-------

Sign-off was not run on these layouts, nor IR drop or antenna checks; the
zero-violation figure is the router's own. The scan_clk figures of those runs
came from the constraints of that time, since fixed by gating scan_out.
