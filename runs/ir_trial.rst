IR drop trial
=============

The whole sign-off of run 7 found a static drop of 8.73% on VDD and 9.76% on
VSS against 3%, at the ROB handle file on the east edge. The M9 straps stood
every 43.2 um from x = 6 um, so the last one lay about 30 um west of the ROB
files. A scratch copy of the committed flow halved the M9 pitch to 21.6 um,
so that a strap runs over the ROB files, and ran the power and IR checks
alone on the routed result:

==========  ==============  ==============
Rail        M9 every 43.2   M9 every 21.6
==========  ==============  ==============
VDD         8.73%           6.64%
VSS         9.76%           7.17%
==========  ==============  ==============

The peak stayed at the same register file (426.652, 68.64 um), so the straps
above are not the main cause. Each register file is counted at 3 mW and
joins the grid only through its own M4 stripes and the M5 straps of the
macro grid. The next step is a denser connection into the register files
(more M5 straps over them, and M6 straps landing on those) before the upper
mesh. The change was not taken into the committed flow, and the figures rest
on the macros' typical views, so they are estimates.
