# Adjacency resolver

`adj_resolver` is the adjacency resolver of a 14.4 Tb/s router, one instance in
each of its 24 packet-processing slices. It takes one forwarding descriptor
per 889 ps core cycle from the FIB stage, finds the 128-bit adjacency of its
20-bit index in a 2,048-entry two-way cache or, on a miss, reads it from HBM
over AXI with SEC-DED checking, and hands the handle and adjacency to the
rewrite stage in entry order. A 48-entry pending-miss table keeps one memory
read in flight per distinct missing index, and up to 128 lookups can be in
flight. It is one flat ASAP7 block with 12 SRAM macros, on four clocks (core
1.125 GHz, memory 1.0 GHz, AHB 250 MHz and the tester's scan clock), with two
on-chip clock controllers for scan shift and at-speed capture.

![Routed layout, release run](doc/images/layout_routed.png)

*The routed layout of the release run, M2 to M9 from its GDS, with the 12
macros outlined: data and tag macros upright along the north edge in two bank
pairs, the context file at the centre, the ROB register files at the east
end. Drawn by `scripts/routed_picture.py` (`make routed-picture`); the image
is generated and committed with that script.*

## Release 1.0

**Release 1.0 is commit dfacc5f.** A clean checkout of commit f2636b9, with
`build/` empty, built the layout (`make final`, run 11), ran the whole
sign-off (`make signoff`), the project's own checks (`make own-checks`) and
the hand-off (`make handoff`). Two things failed there and were mended
without touching the layout's inputs: the sign-off's `record` check, because
`runs/signoff.csv` still held the figures of run 7, and the project's
floorplan check, which counted fill cells into the routed utilization
(commit 3a9e78e). At that commit the whole sign-off ran again on the same
layout with `--record`, which wrote `runs/signoff.csv` (committed as
dfacc5f), the own checks ran again, and the release bars ran at dfacc5f.
The record of every step is `runs/release.rst`, and every figure below comes
from run 11 unless the table names another source.

| Run | Verdict |
|---|---|
| `signoff run signoff/adj_resolver.toml` (whole, at 3a9e78e) | SIGNOFF PASS, 28 checks passed, 6 not applicable |
| `signoff run signoff/adj_resolver.toml --release` (at dfacc5f) | **SIGNOFF PASS**, 29 checks passed (record included), 5 not applicable |
| `make own-checks` (clocks, scan, floorplan, netlist simulations, SLVT, miss rate) | pass, with the utilization as a listed miss |
| `make handoff` (views and their check) | pass |

Signed off: every check of the sign-off command, with setup and hold met in
func, shift and capture at SS, TT and FF, static IR drop, DRC, LVS,
equivalence, gate simulation, crossings, coverage and mutants among them.
Not met: the 54% starting utilization (47.8% at the floorplan), which no 5:1
outline that holds an upright data macro can reach with this cell area. It
stands in `signoff/pending` as the project's own row `floorplan_utilization`,
and the floorplan check reports it as a listed miss.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, func / capture / shift, SS | 0 ps | +69.6 / +69.6 / +236.5 ps | sign-off slack |
| Setup, func, TT / FF | 0 ps | +202.7 / +267.1 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +40.4 / +24.5 / +13.8 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +32.9 / +17.3 / +8.3 ps | sign-off slack |
| Hold, capture, FF | 0 ps | +13.8 ps | sign-off slack |
| Hit latency | 9 cycles | 8 | bench `workload` |
| Hit throughput | 1 lookup per cycle | 2,000 lookups in 2,000 cycles | bench `workload` |
| Match-to-allocate | one cycle, back-to-back misses to one index coalesce | coalesce into one read | bench `coalesce` |
| Lookups in flight | 128 | 128, the 129th waits for an exit | bench `rob_full` |
| Distinct-miss rate at 400 ns | 80 M/s | 114 M/s | bench `miss_rate`, `scripts/check_targets.py` |
| Skew within core_clk / mem_clk | 80 ps | 43.9 / 6.6 ps at SS, 37.5 / 6.2 ps at FF | `make clock-report`, every mode |
| Insertion from each controller | 350 ps | at most 231.4 (core), 224.2 (mem), 265.7 ps (hclk), SS | `make clock-report`, every mode |
| SLVT share | at most 25% of instances | 0% (0 of 106,036 instances, fill included) | `scripts/check_targets.py` |
| Scan chains | at most 24, 700 flops, one domain each | 24 chains of 146 to 250 flops, one domain each; every chain shifts in simulation | `scripts/check_scan.py`, `make scan-sim` |
| Static IR drop | 3% per rail | 1.37% VDD, 1.45% VSS (estimate) | sign-off ir |
| Starting utilization | 54% | 47.8% at the floorplan, 50.8% routed (listed miss) | `scripts/check_floorplan.py` |
| Outline | 5:1, fixed at RTL freeze | die 432.00 x 86.40 um (37,325 um2), core 429.84 x 84.24 um | sign-off goals |
| Controller pulses and handover | exact count, no glitch | 1 and 2 pulses as programmed, no glitch, on the final netlist | `make occ-netlist` |
| DRC, LVS, routing | clean | pass | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 99.1% lines, 98.7% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 control | sign-off mutants |
| Synthesized cells | at most 51,000 | 24,656 | sign-off size |

Figures that rest on the macros' timing, power or IR (the macros have only a
typical view) are estimates. The IR figure feeds each rail over all of its M9
straps as ideal sources, the block's boundary with the chip grid.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`, with the
reviews of the plan, of the floorplan change and of the first routed layout);
the protocol models (`make model`); the full-size RTL and its bench; the
constraints of the three modes; the flow from synthesis to a routed GDS with
scan chains, designed clock trees, a stage that times and repairs every mode
after the tree and an ECO stage on the routed layout; the power grid; the
hand-off views (`make handoff`) with the integration notes
(`doc/integration.rst`) and the clock controller note
(`doc/clock_controllers.rst`).

Open or weak, listed plainly:

* The starting utilization of 54% (above).
* Two mutants over all modules survive, and two in control logic
  (`runs/bench_capacity_mutants.rst`): the CORR_HI read needs a counter past
  2^32 counts, which neither the bus nor the bench can preset; a context
  memory write moved half a cycle with the same data shows at no port.
* The sign-off's RTL equivalence rests 130 of 19,677 compare points on 20,000
  random cycles rather than a proof; its DRC ran the deck on 80 of the die's
  396 windows; the kit has no LVS deck, so LVS traced metal and vias to the
  cells' pins without device extraction.
* The worst hold is +8.3 ps, in shift at FF at a FIFO Gray pointer into its
  synchronizer. The mode stage's own extraction read the routed layout up to
  5 ps more optimistic than the sign-off on that kind of path.
* The hand-off timing models lump each input's wire into its pin
  capacitance, so setup at the FIB inputs reads up to 13 ps worse at the top
  than flat (`doc/integration.rst`).
* The bench tests a short reset pulse only on core_rst_n, although the
  interface rule covers every reset.

## Using it

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator, the equivalence checker, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Icarus Verilog, KLayout) and the installed
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: sign-off of lock, design, bench, coverage and mutants; synthesis and placement; equivalence; early sign-off; floorplan and scan checks; netlist simulations |
| `make synth` | synthesis into `build/synth/` |
| `make place placed-def` | floorplan, grid, scan swap, placement, stitching; DEF and netlist |
| `make cts route final` | clock trees, the mode stage, routing with its ECO stage, GDS, DEF and netlist for sign-off (about 5 minutes) |
| `make signoff` | the whole sign-off (about 30 minutes on eight threads), then `make own-checks` |
| `make own-checks` | clock insertion and skew, scan, floorplan, netlist simulations, SLVT share and miss rate |
| `make handoff` | the hand-off views in `build/handoff/` and their check; `make handoff-bad` shows the check failing |
| `make eq-synth eq-layout` | equivalence of the netlists with the RTL |
| `make model` | the protocol models (outside CI) |
| `make picture routed-picture` | the layout pictures |

`build/` holds every result and is never committed; link it to a folder of
your own (for example under /var/cache) before a long run. Every stage reruns
when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level bench, its reference model, macro and cell models |
| `tests/` | the controller, unit, scan and reset benches and the checks' bad cases |
| `model/` | the protocol models |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, pins, grid, taps, scan, clock tree, mode stage and hand-off scripts, flow settings |
| `scripts/` | the project's own checks, the mode stage driver and the pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the tools, with their versions |
| `runs/` | the runs table, a record of each run that decided something, the release record and `signoff.csv` |
| `doc/` | specification, interface, design review, models, integration and clock controller notes |
