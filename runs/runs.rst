Runs
====

Each row is one run of the flow on the full design, at 889 ps. WNS and TNS are
setup at SS for the functional clocks, after placement with ideal clocks and
estimated wires, and after routing with the trees and extracted wires. Hold is
the worst at FF and DRC the router's count, both of a routed layout. The
record named in the last column gives the reports and the decision.

===  ==========  =========  =========  =========  ==========  =====  ========  ===  =====  ===========  =====================
Run  Netlist     Stage      WNS core   WNS mem    TNS (ps)    Hold   Overflow  DRC  Util.  Area (um2)   Record
===  ==========  =========  =========  =========  ==========  =====  ========  ===  =====  ===========  =====================
1    36 entries  placement  +37.5      +167.7     0           --     54        --   56.4%  --           first_floorplan.rst
2    48 entries  placement  +17.8      +97.6      -100,115    --     77        --   58.0%  18,051       trial_placement.rst
3    48 entries  placement  +22.6      +144.3     0           --     76        --   57.6%  17,288       trial_placement.rst
S    48 entries  routing    +16.8      +0.8       0           -14.5  10        0    51.0%  --           macro_pin_access.rst
4    48 entries  placement  -200.3     +168.9     -482.7      --     1         --   50.2%  --           upright_placement.rst
5    48 entries  placement  +36.2      +142.4     0           --     6         --   50.2%  18,168       upright_placement.rst
6    48 entries  routing    +67.6      +131.9     0           +12.2  4         0    50.7%  18,369       first_route.rst
7    48 entries  routing    +64.8      +42.6      0           +11.9  3         0    50.7%  18,369       first_route.rst
8    128 in ROB  routing    --         --         0           -11.0  --        0    --     --           test_mode_timing.rst
9    128 in ROB  routing    +85.7      +79.9      0           +4.9   26        0    51%    18,393       test_mode_timing.rst
10   128 in ROB  routing    +72.1      +69.6      0           +8.3   16        0    50.8%  18,393       ir_grid.rst
11   128 in ROB  routing    +72.1      +69.6      0           +8.3   16        0    50.8%  18,393       release.rst
12   128 in ROB  routing    +72.1      +69.6      0           +8.3   16        0    50.8%  18,393       release_1_1.rst
13   1.1 ECO     routing    +62.5      --         0           +9.0   --        0    51.0%  --           release_1_1.rst
G1   1.1, SLVT   placement  +51.4      +69.8      0           --     --        --   50%    18,232       grade_1g25.rst
G2   1.1         placement  +9.1       +155.5     0           --     23        --   50%    18,273       grade_1g25.rst
G2   1.1         routing    +38.1      --         0           +10.5  17        --   --     --           grade_1g25.rst
G3   1.1, SLVT   routing    +50.3      --         0           +15.1  23        0    --     --           grade_1g25.rst
G4   1.1         routing    +25.3      --         0           +3.2   25        0    --     --           grade_1g25.rst
G5   1.1         placement  -20.5      +144.1     -30.6       --     19        --   50%    18,230       grade_1g25.rst
G5   1.1         routing    +30.5      --         0           +2.7   25        0    --     18,281       grade_1g25.rst
G6   FIFO fix    routing    +28.6      --         0           +9.1   11        0    --     18,306       release_1_2.rst
G7   views       placement  +23.2      --         0           --     26        --   --     --           grade_1g25.rst
G8   held views  routing    +22.8      --         0           +7.2   --        0    --     --           grade_1g25.rst
G9   views       routing    +34.0      --         0           +7.7   --        0    --     --           grade_1g25.rst
G10  views       routing    +40.5      --         0           +10.4  --        0    --     --           release_1_3.rst
14   1.4 ECO     routing    +9.8       --         0           +2.8   --        0    51.0%  --           release_1_4.rst
15   1.4 ECO     routing    +4.7       --         0           +9.5   --        0    51.0%  --           release_1_4.rst
16   1.4 ECO     routing    +11.0      --         0           +10.1  --        0    51.0%  --           release_1_4.rst
G11  1.4         placement  --         --         --          --     --        --   --     --           release_1_4.rst
G12  1.4         routing    +48.5      --         0           +6.5   --        0    --     --           release_1_4.rst
17   1.5 ECO     routing    -74.7      --         -7,126      +6.2   --        0    --     --           release_1_5.rst
B1   1.5         routing    +64.2      --         0           +6.9   --        0    50.9%  --           release_1_5.rst
G13  1.5         routing    +48.6      --         0           +4.5   --        0    50.9%  --           release_1_5.rst
===  ==========  =========  =========  =========  ==========  =====  ========  ===  =====  ===========  =====================

Overflow is that of a trial global route after placement, or of the global
route of a routed run (overflowed tracks). Area is that of the placed cells
and macros. The TNS of run 2 is all on scan_clk, from the scan outputs (see
the record).

Run 1 placed the 36-entry netlist on the first floorplan and found that the
turned macros have no pin access. Run 2 is the 48-entry netlist. Run 3 adds
the reset bypass and memory ready fixes and the test_mode gate on scan_out.
Run S is the study of upright macros, taken through the tree and detailed
routing with the router's own check (WNS after routing from extracted
parasitics, hold at FF with no hold margin). Runs 4 and 5 are the upright
floorplan in the committed flow, before and after the ROB's port fix. Runs 1
to 5 stop at placement, with ideal clocks. Run 6 takes run 5 through the
clock trees, routing and the GDS in the committed flow, and through the first
whole sign-off. Run 7 balances the memory and hclk trees to the core tree for
scan shift. Run 8 is the ROB that holds 128 lookups, with the resets held high
in capture; its sign-off slack was +89.4 ps at SS over all clocks, and hold
missed by 11.0 ps in shift at FF. Run 9 balances the trees at FF and adds the
stage that times and repairs every mode; from run 9 on, Hold is the worst of
every mode at FF (shift, at a scan input; func is +14.5 ps), from the timing
sign-off. Run 10 takes the power grid of *IR grid* into the flow; run 11 is
the same flow from a clean checkout, the release run, and gives the same
layout (the same DEF). For runs 10 and 11 both WNS columns are the
functional setup slack of each clock at SS from the sign-off, and the lower
one is the sign-off's setup figure.

Run 12 is release 1.0 rebuilt from a clean checkout with the routed repair
that reroutes only the nets it touched; its DEF is the released one. Run 13
is the ECO of release 1.1 on the routed layout of run 12: the LAST_ERR
register and two reset fixes, with every released cell locked. Its WNS is
the sign-off's worst functional setup over all clocks at SS (a core path);
the mem clock's own figure was not taken apart.

The whole sign-off ran on run 6 (``first_route.rst``), on run 7
(``signoff_run7.rst``), on run 11 (``release.rst``) and on runs 12 and 13
(``release_1_1.rst``); ``runs/signoff.csv`` holds the figures that the whole
sign-off of run 11 recorded for release 1.0, and those of a first whole
sign-off of run 13 for the ECO.

Runs G1 to G5 are the 1.25 GHz grade, at 800 ps, all with the RTL of
release 1.1 and the grade's constraints; *Closure of the 1.25 GHz grade*
gives their settings. SLVT marks the runs in which timing repair could use
SLVT cells. G1 and G2 placed the pins with the flow's own script, G3 to G5
took those of release 1.1. Their routed WNS and hold come from the mode
stage's extraction, except those of G5 and G6, which are the sign-off's
worst functional setup at SS and worst hold at FF (shift). Overflow of the
routed runs is that of their global route. G6 is the grade's release layout:
release 1.1 with the grade's FIFO flush (``grade/40_async_fifo.patch``),
rebuilt from a clean checkout to the same DEF.

Runs G7 to G10 are the grade with the counted reset views of release 1.3
(*The reset views* in the grade's record). G7 was stopped by the mode stage
after the tree, which led to the AXI capture change and the tree stage's
test-mode hold margin; its row gives the placement. G8 held the FIFOs from
flops of their own clocks and was taken back. G8 and G9 give the mode
stage's figures; both failed the sign-off's slew limit at one scan-in net,
which G10's routed hold repair no longer makes. G10 is the grade's release
layout, with the sign-off's worst functional setup at SS and worst hold at
FF.

After release 1.3, ``make grade-signoff`` rebuilt G10 from an empty build
folder on a replaced machine with the bench of commit 18bdc2e, to the same
sign-off figures (``after_release_1_3.rst``).

Runs 14 to 16 are release 1.4 of the base grade, the second ECO on run 13's
layout, and G11 and G12 the 1.25 GHz grade with the same RTL; their WNS and
hold are the sign-off's worst functional setup at SS and worst hold at FF.
Run 14 left out the AXI capture patch and let the routed repair shift five
released cells by a site, which the frozen table refused. Run 15 held the
released cells through the repair. Run 16 added the AXI capture patch after
the fix's review (row RR-1) and is the release layout. G11 stopped at the
tree stage, where a setup repair sized every cell for a 5 ps miss and lost
up to 27 ps of hold in every mode; G12, with that repair held to the cells
of the failing paths, is the grade's release layout (``release_1_4.rst``).

After release 1.4, ``make signoff`` rebuilt runs 16 and G12 and both earlier
releases from an empty build folder on a replaced machine at commit 328c812,
byte for byte and to the same sign-off figures (``after_release_1_4.rst``).

Run 17 is a third ECO on run 16's layout for release 1.5. Its WNS, TNS and
hold are those of its own mode stage after the routed repair, which could
not close setup; it was not signed off (commit d3c2081). B1 is the base grade
of release 1.5 laid out in full in release 1.1's outline and pins, and G13
the 1.25 GHz grade with the same RTL; their WNS and hold are the sign-off's
worst functional setup at SS and worst hold at FF (``release_1_5.rst``).
