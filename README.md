# Adjacency resolver

`adj_resolver` is the adjacency resolver of a 14.4 Tb/s router, one instance in
each of its 24 packet-processing slices. It takes one forwarding descriptor
per core cycle from the FIB stage, finds the 128-bit adjacency of its
20-bit index in a 2,048-entry two-way cache or, on a miss, reads it from HBM
over AXI with SEC-DED checking, and hands the handle and adjacency to the
rewrite stage in entry order. A 48-entry pending-miss table keeps one memory
read in flight per distinct missing index, and up to 128 lookups can be in
flight. It is one flat ASAP7 block with 12 SRAM macros, on four clocks (core,
memory 1.0 GHz, AHB 250 MHz and the tester's scan clock), with two on-chip
clock controllers for scan shift and at-speed capture.

It comes in two speed grades that drop into the same slice floorplan: the
base grade with the core at 1.125 GHz (releases 1.0 and 1.1), and the
1.25 GHz grade, `adj_resolver_1g25` (release 1.2), which is the function of
release 1.1 with the core at 0.800 ns.

![Routed layout of the 1.25 GHz grade](doc/images/layout_1g25.png)

*The routed layout of the 1.25 GHz grade (run G6), drawn from its GDS by
`make grade-picture` with `scripts/routed_picture.py`; the image is generated
and committed with that script. The 12 macros are outlined: data and tag
macros upright along the north edge, the context file at the centre and the
ROB register files at the east end.*

## Releases

| Release | Commit | What it is | Verdict |
|---|---|---|---|
| 1.0 | dfacc5f | the base grade at 1.125 GHz | SIGNOFF OPEN with the bench of release 1.1: two runs that its RTL fails stand in `signoff/pending` (`runs/release_1_1.rst`) |
| 1.1 | 478fe89 | release 1.0 plus the LAST_ERR ECO and two reset fixes, on its routed layout | SIGNOFF PASS under `--release` (30 checks); its whole sign-off ran again for release 1.2 on the rebuilt layout, SIGNOFF PASS (29 checks), and its record was written from that run |
| 1.2 | 35ed41f, with the grade at 62b8d91 | release 1.1 plus the 1.25 GHz grade | the grade is SIGNOFF OPEN: 25 checks pass, and the locked bench's run `regs,test_mode,last_err` fails at 0.800 ns, with coverage, mutants and gate simulation behind it (below) |

Release 1.2's record is `runs/release_1_2.rst`, the grade's closure record
`runs/grade_1g25.rst`. A clean checkout of 35ed41f rebuilt releases 1.0 and
1.1 to their released DEFs, and `make signoff` gave release 1.0 SIGNOFF OPEN
(25 passed, open only on the runs its RTL fails) and release 1.1 SIGNOFF PASS
(30 passed, record included). The same checkout then pulled 62b8d91, which
changes only the grade, rebuilt the grade and ran its sign-off and own checks.

The grade is built from the sources of release 1.1 with one patch,
`grade/40_async_fifo.patch`: the FIFO flush as a four-phase request and
acknowledge, which fixes a fault of release 1.1 that the cut-down flush model
found (a second reset during a flush, with a crossing that resolves late,
reads a request twice). No timing path needed an RTL change. Its constraints
are written from the base grade's by `scripts/grade_sdc.py`, its pins are
those of release 1.1 (`flow/pins_release_1_1.tsv`), and it uses RVT and LVT
cells only.

**The grade is not signed off.** Its sign-off passes every layout, timing,
logic and deck check, but the bench of release 1.1, locked while the grade is
built, fails one run at the grade's period. That run's capture held back by
scan_en raises scan_en 3.1 ns after it falls. With an 889 ps PLL the clock
controller's pulse comes 4 PLL edges after the fall and is held back; with an
800 ps PLL it comes at 2.99 ns, within the 3 to 5 PLL cycles that the clock
controller note specifies, reaches the core, and the tag sweep ends one
capture early (255 captures, expected 256). The run passes from 0.82 ns up.
The design behaves as specified, so the miss stands in `signoff/pending`
(design review GR-5) until the bench lock lifts and the window is set in PLL
cycles. `signoff run signoff/adj_resolver_1g25.toml --release` can't pass
while it stands, and was not run.

## Targets and results

Figures of the base grade come from release 1.1 (run 13 and its renewed
sign-off); those of the 1.25 GHz grade from run G6 at 62b8d91, its sign-off
and own checks in the release checkout.

| Target | Limit | Release 1.1, 889 ps | 1.25 GHz grade, 800 ps | Source |
|---|---|---|---|---|
| Setup, func / capture / shift, SS | 0 ps | +62.5 / +62.5 / +236.5 ps | +28.6 / +28.6 / +189.5 ps | sign-off slack |
| Setup, func, TT / FF | 0 ps | +202.3 / +267.0 ps | +171.9 / +233.3 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +40.3 / +24.5 / +11.3 ps | +41.4 / +24.9 / +13.1 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +34.3 / +18.3 / +9.0 ps | +25.8 / +15.4 / +9.1 ps | sign-off slack |
| Hold, capture, FF | 0 ps | +11.3 ps | +13.1 ps | sign-off slack |
| Hit latency | 9 cycles | 8 | 8 | bench `workload` |
| Hit throughput | 1 lookup per cycle | 2,000 lookups in 2,000 cycles | 2,000 in 2,000 | bench `workload` |
| Match-to-allocate | one cycle | back-to-back misses coalesce on every PMT entry | the same, at 0.800 ns | bench `coalesce` |
| Lookups in flight | 128 | 128, the 129th waits | the same, at 0.800 ns | bench `rob_full` |
| Distinct-miss rate at 400 ns | 80 M/s | 114 M/s | 114 M/s | bench `miss_rate`, `scripts/check_targets.py` |
| Skew within core_clk / mem_clk | 80 ps | 43.8 / 6.6 ps SS, 37.4 / 6.2 ps FF | 34.0 / 18.2 ps SS, 32.2 / 17.4 ps FF | own clock report, every mode |
| Insertion from each controller | 350 ps | at most 274.5 ps (hclk, SS) | at most 261.3 ps (hclk, SS) | own clock report, every mode |
| SLVT share | 25% of the cells other than fill, decap and tap | 0% | 0% (LVT 16.0%) | `scripts/check_targets.py` |
| Scan chains | at most 24, 700 flops, one domain each | 24 chains of 168 to 267 flops | 24 chains, 5,873 flops, every chain shifts in simulation | `scripts/check_scan.py`, `make scan-sim` |
| Static IR drop | 3% per rail | 1.44% (estimate) | 1.52% (estimate) | sign-off ir |
| Starting utilization | 54% | 47.8% at the floorplan (listed miss) | the same outline and macros (listed miss) | `scripts/check_floorplan.py` |
| Outline, pins, pin order | as release 1.1 | die 432.00 x 86.40 um | unchanged (sign-off frozen: ports, pins, pin order, outline) | sign-off frozen |
| Controller pulses and handover | exact count, no glitch | 1 and 2 pulses, no glitch, PLL 889 ps | 1 and 2 pulses, no glitch, PLL 800 ps | `make occ-netlist` |
| DRC, LVS, routing | clean | pass | pass | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 99.7% / 99.7% | can't run while the listed run fails | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (default draw) | can't run while the listed run fails | sign-off mutants |
| Synthesized cells | at most 51,000 | 24,815 | 25,644 | sign-off size |
| Leakage, workload power | (reported) | 1.553 mW, 107.5 mW | 1.556 mW, 114.1 mW | sign-off power |

Figures that rest on the macros' timing, power or IR (the macros have only a
typical view) are estimates. The grade's hand-off views (`make
grade-handoff`) match the flat block within 3.85 ps at the FIB and rewrite
ports.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, with the 1.25 GHz grade in its
own section), the interface (`doc/interface.rst`), the review table
(`doc/design_review.rst`, with the reviews of the plan, of the floorplan
change, of the first routed layout, of releases 1.0 and 1.1, of the ECO's
plan, of the reset fixes and of the grade's plan); the protocol models
(`make model`); the full-size RTL and its bench; the constraints of the three
modes, and the grade's, written from them; the flow from synthesis to a
routed GDS with scan chains, designed clock trees, a stage that times and
repairs every mode after the tree and a routed repair that reroutes only the
nets it touched; the power grid; the hand-off views of every release with
the integration notes (`doc/integration.rst`) and the clock controller note
(`doc/clock_controllers.rst`); the functional ECO of release 1.1 (`eco/`);
the 1.25 GHz grade (`flow/grade.mk`, `flow/config_1g25.mk`,
`signoff/adj_resolver_1g25.toml`).

Open or weak, listed plainly:

* The 1.25 GHz grade is SIGNOFF OPEN on the locked bench's run
  `regs,test_mode,last_err` at 0.800 ns (above), and coverage, mutants and
  gate simulation of the grade can't run or fail with it.
* The grade's FIFO flush (`grade/40_async_fifo.patch`) was read by a
  reviewer with no part in it, who covered only part of it
  (`doc/design_review.rst`, RVF rows). Open: with both resets held for only
  the interface minimum at power-up, its handshake flags stay unknown in
  four-state simulation (RVF-1); the own four-state check, with longer
  resets, passes. The flush model holds the grade for two resets under the
  clock bound, but a core, a mem and a core reset in a row with a late
  crossing still clear a pointer while the far side runs (RVF-3, the run
  `fifo_request_core_mem_core` of `make model`, listed as open), and two
  resets with free interleaving fail, as in release 1.1.
* Release 1.1 keeps the FIFO fault that the flush model found, listed as
  known misses of `make model` and of the FIFO unit bench (58 passed, 3
  failed, all three on release 1.1 and each passing on the grade). The unit
  bench now runs the FIFOs of release 1.1 and of the grade, so release 1.0's
  FIFO is no longer covered by it.
* The starting utilization of 54%, in every release.
* Release 1.0 fails two runs of the bench of release 1.1 (`hclk_inval`,
  `mem_reset_pairs`), which stand in `signoff/pending`; release 1.1 fixes both.
* The flush model (`model/fifo_flush.m`, run by `make model` outside CI) is
  cut down to one FIFO with two words, two-bit pointers and at most three
  resets, and both releases hold only under a clock bound of two edges of one
  clock between two of the other, which every ratio below 2 meets
  (`doc/models.rst` says what the model leaves out).
* Mutants: the default draw of each base release misses 2 of 30 and 2 of 20
  control; seed 11 on the frozen RTL catches 24 of 30 (80%) and seed 13 on
  release 1.1 catches 26 of 30 and 20 of 20 control, with four survivors whose
  tests wait for the bench lock to lift (`runs/bench_capacity_mutants.rst`).
  Only the default draw counts at a release.
* The sign-off's RTL equivalence rests about 130 compare points on 20,000
  random cycles rather than a proof; its DRC ran the deck on 80 of the die's
  396 windows; the kit has no LVS deck, so LVS traced metal and vias to the
  cells' pins without device extraction.
* The hand-off timing models lump each input's wire into its pin
  capacitance, so setup at the FIB inputs reads up to 13 ps (14 ps in the
  grade) worse at the top than flat (`doc/integration.rst`).
* A core reset asserting within the setup window of the hclk edge at which a
  snapshot completes can leave a mixed LAST_ERR copy for one cycle
  (`doc/design_review.rst`); no test covers it.
* The SLVT check of releases 1.0 and 1.1 read each instance's name in place
  of its cell, so it could not have counted an SLVT cell; those releases use
  none, which the mended check confirms.

## Using it

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator, the equivalence checker, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Icarus Verilog, KLayout) and the installed
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: sign-off of lock, design, bench, coverage and mutants for both base releases, and of lock, design and bench for the grade; synthesis, the ECO's cones and placement of the base grade and of the 1.25 GHz grade; equivalence; early sign-off; floorplan and scan checks; netlist simulations. It leaves out routing, the whole sign-off and the grade's coverage and mutants |
| `make synth` | synthesis into `build/synth/` |
| `make place placed-def` | floorplan, grid, scan swap, placement, stitching; DEF and netlist |
| `make cts route final` | clock trees, the mode stage, routing with its ECO stage, GDS, DEF and netlist for sign-off (about 5 minutes) |
| `make signoff` | the whole sign-off of release 1.0 (about 30 minutes on eight threads) and `make own-checks`, then `make eco-signoff`, then `make grade-signoff` |
| `make own-checks` | clock insertion and skew, scan, floorplan, netlist simulations, SLVT share and miss rate |
| `make handoff` | the hand-off views of release 1.0 in `build/handoff/` and their check; `make handoff-bad` shows the check failing |
| `make eco` | the ECO of release 1.1 on the routed layout of release 1.0, into `build/eco/` (about 3 minutes) |
| `make eco-signoff` | the ECO's whole sign-off (`signoff/adj_resolver_eco.toml`), its frozen table check and its own checks |
| `make eco-handoff eco-picture` | the hand-off views of release 1.1 in `build/eco/handoff/`, and the picture of the ECO's cells |
| `make grade` | the 1.25 GHz grade from its sources through GDS into `build/grade/` (about 5 minutes after synthesis) |
| `make grade-signoff` | the grade's whole sign-off (`signoff/adj_resolver_1g25.toml`) and its own checks; `GRADE_SIGNOFF_FLAGS=--release` adds the release bars |
| `make grade-handoff grade-picture` | the grade's hand-off views in `build/grade/handoff/` and its routed picture |
| `make grade-placed-path-classes grade-path-classes` | slack of the grade review's path classes at placement and on the routed layout |
| `make grade-pin-table` | checks the committed pin table against the rebuilt release 1.1 |
| `make eq-synth eq-layout` | equivalence of the netlists with the RTL (`grade-eq-synth grade-eq-layout` for the grade) |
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
| `eco/` | the ECO of release 1.1: its note, the RTL patches and the bench patch |
| `grade/` | the 1.25 GHz grade's RTL patch on top of release 1.1 |
| `flow/grade.mk`, `flow/config_1g25.mk` | the 1.25 GHz grade's build and its layout settings |
| `tests/` | the controller, unit, scan and reset benches and the checks' bad cases |
| `model/` | the protocol models, the FIFO flush model among them |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, pins, grid, taps, scan, clock tree, mode stage and hand-off scripts, flow settings |
| `scripts/` | the project's own checks, the mode stage driver and the pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the tools, with their versions |
| `runs/` | the runs table, a record of each run that decided something, the release record and `signoff.csv` |
| `doc/` | specification, interface, design review, models, integration and clock controller notes |
