# Adjacency resolver

`adj_resolver` is the adjacency resolver of a 14.4 Tb/s router, one instance in
each of its 24 packet-processing slices. It takes one forwarding descriptor
per 889 ps core cycle from the FIB stage, finds the 128-bit adjacency of its
20-bit index in a 2,048-entry two-way cache or, on a miss, reads it from HBM
over AXI with SEC-DED checking, and hands the handle and adjacency to the
rewrite stage in entry order. A 48-entry pending-miss table keeps one memory
read in flight per distinct missing index. It is one flat ASAP7 block with 12
SRAM macros, on four clocks (core 1.125 GHz, memory 1.0 GHz, AHB 250 MHz and
the tester's scan clock), with two on-chip clock controllers for scan shift
and at-speed capture.

![Placed layout, run 5](doc/images/layout_placed.png)

*Run 5 after detailed placement: data and tag macros upright along the north
edge in two bank pairs, the ROB register files at the east end, cells in
blue, pins in red. Drawn by `scripts/layout_picture.py` (`make picture`);
the image is generated and committed with that script.*

**Status: not signed off.** The layout is routed to GDS at 889 ps (run 7)
and meets setup and hold in functional mode at SS and FF. The whole sign-off
of run 7 passes 25 checks, DRC, LVS, equivalence and gate simulation among
them, and stays open on timing in scan shift and capture, static IR drop and
the mutant count, which stand in `signoff/pending` with their figures
(`runs/signoff_run7.rst`). The RTL is frozen at commit b623480
(`runs/rtl_freeze.rst`). The figures below are those of the runs named, made
from the commits that added their records under `runs/`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Setup, func, SS / FF, routed | 0 ps | +64.8 / +253.8 ps | run 7, `runs/first_route.rst` |
| Hold, func, SS / FF, routed | 0 ps | +41.0 / +11.9 ps | run 7 |
| Setup and hold in shift and capture | 0 ps | shift hold -10.6 ps at FF (10 synchronizer inputs); capture setup -25 ps at SS (19 paths from hrst_n) | run 7 sign-off |
| Hit latency | 9 cycles | 8 | bench `workload` (`bench_hit_latency_cycles`) |
| Hit throughput | 1 lookup per cycle | 2,000 lookups in 2,000 cycles | bench `workload` |
| Distinct-miss rate at 400 ns | 80 M/s | 114 M/s | bench `miss_rate`, `scripts/check_targets.py` |
| Skew within core_clk / mem_clk | 80 ps | 61.6 / 11.1 ps at SS, 42.1 / 11.4 ps at FF | run 7, `make clock-report` |
| Insertion from each controller | 350 ps | at most 238.3 ps (core, SS), 212.0 ps (mem, SS) | run 7, `make clock-report` |
| SLVT share | 25% of instances | 0% | run 7, `scripts/check_targets.py` |
| Scan chains | 24, at most 700 flops, one domain each | 24 chains of 146 to 250 flops, one domain each; shift simulation passes | `make check-scan scan-sim` |
| Starting utilization | 54% | 47.9% at the floorplan, 50.7% routed (miss, listed) | `runs/rtl_freeze.rst` |
| Outline | 5:1 | die 432.00 x 86.40 um, core 429.84 x 84.24 um | `flow/config.mk` |
| Static IR drop | 3% per rail | 8.73% VDD, 9.76% VSS (miss, listed; an estimate, since the macros have typical views only) | run 7 sign-off |
| Controller pulses, glitch-free handover | exact count | passes on RTL and on the placed netlist | `tests/occ`, `make occ-netlist` |
| DRC, LVS, routing | clean | pass (router's check 0 markers) | run 7 sign-off |
| Coverage | 90% lines and branches | 99.1% lines, 98.7% branches | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 control | 80% (24 of 30, listed), 85% control | sign-off mutants |
| Sign-off (`signoff run`) | SIGNOFF PASS | not signed off: 25 checks pass, slack, ir and mutants open | run 7 |

Figures that rest on the macros' timing, power or IR (the macros have only a
typical view) are estimates.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`) and the review table (`doc/design_review.rst`); the
protocol models (`make model`); the full-size RTL and its bench; the
constraints of the three modes; the flow from synthesis to a routed GDS with
scan chains and designed clock trees; equivalence of the synthesized and
placed netlists with the RTL; the netlist simulations of scan shift, reset
in four states and the clock controllers.

Open, each in `signoff/pending`: timing in scan shift and capture (hold on
ten FIFO pointer paths into synchronizers at FF in shift, and 19 paths from
hrst_n into the register file in capture, which the flow's repair in
functional mode does not see);
static IR drop at the ROB files on the east edge (a denser M9 mesh alone
reached 6.6% and 7.2% in a trial, `runs/ir_trial.rst`, so the register files
need a denser connection into their M4 stripes); six mutants that only a test outside the test protocol or counters
beyond 2^32 would reach; the starting utilization, which no 5:1 outline that
holds an upright data macro can reach (`runs/macro_pin_access.rst`). No
timing view, LEF or hand-off package is built yet, and there is no ECO stage.

## Using it

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator, the equivalence checker, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Icarus Verilog, KLayout) and the installed
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: sign-off of lock, design, bench and mutants; synthesis and placement; equivalence; early sign-off; floorplan and scan checks; controller pulses |
| `make synth` | synthesis into `build/synth/` |
| `make place placed-def` | floorplan, scan swap, placement, stitching; DEF and netlist |
| `make place-checks check-floorplan check-scan` | the project's own layout checks |
| `make cts route final` | clock trees, routing, GDS, DEF and netlist for sign-off |
| `make signoff` | the whole sign-off, then the project's own checks (`make own-checks`) |
| `make scan-sim xprop occ-netlist` | the netlist simulations |
| `make eq-synth eq-layout` | equivalence of the netlists with the RTL |
| `make model` | the protocol models (outside CI) |
| `make picture` | the layout picture |

`build/` holds every result and is never committed; link it to a folder of
your own (for example under /var/cache) before a long run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level bench, its reference model, macro and cell models |
| `tests/` | the controller pulse bench and the checks' bad cases |
| `model/` | the protocol models |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, pins, grid, taps, scan and check scripts, flow settings |
| `scripts/` | the project's own checks and the picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the tools, with their versions |
| `runs/` | the runs table and a record of each run that decided something |
| `doc/` | specification, interface, design review, models |
