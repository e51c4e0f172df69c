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

Release 1.1 adds a read-only register, LAST_ERR, that gives software the
index of the last failed memory read, and fixes two reset races of release
1.0. It was made as an ECO on the routed layout of release 1.0.

![ECO cells on the routed layout](doc/images/layout_eco.png)

*The routed layout of release 1.1 (run 13) with the cells that the ECO added
in red and those it removed in blue; the 12 macros are outlined, data and tag
macros upright along the north edge, the context file at the centre and the
ROB register files at the east end. Drawn by `scripts/eco_picture.py`
(`make eco-picture`); the image is generated and committed with that script.
`make routed-picture` draws the metal of release 1.0 from its GDS.*

## Release 1.1

**Release 1.1 is commit 478fe89**: release 1.0 plus the ECO in `eco/`
(`eco/README.rst`, the ECO's note). The frozen RTL and scripts still rebuild
release 1.0 exactly. A clean checkout, with `build/` empty at its start
(0a1c8f3) and kept as the later commits were pulled, rebuilt release 1.0
(run 12) with a DEF identical to the released one at 0a1c8f3, 49842da and
478fe89, and at 478fe89 `make eco` patched a copy of the sources, synthesized it, copied the
cones of the changed registers into the routed database, placed and stitched
the new cells with every released cell locked, routed only the changed nets,
and repaired every mode on extracted wires (run 13). The record is
`runs/release_1_1.rst`.

| Run | Verdict |
|---|---|
| `make signoff`, release 1.0 rebuilt (run 12, at 0a1c8f3) | SIGNOFF OPEN: 25 passed; open only the two bench runs that release 1.0 fails, and coverage, mutants and gate simulation, which can't run or fail with them |
| `signoff run signoff/adj_resolver_eco.toml --record`, the ECO (run 13) | first whole run, at 49842da: SIGNOFF FAIL, 27 passed; failed only the design's run count (13 of 12) and the goal of 0 moved cells (1), both mended (`runs/release_1_1.rst`); its figures are the ECO's rows of `runs/signoff.csv` |
| `signoff run signoff/adj_resolver_eco.toml --release` (at 478fe89) | **SIGNOFF PASS**, 30 checks passed (record included), 4 not applicable |
| `make eco-own-checks` (clocks in every mode, scan through every chain, floorplan, netlist simulations, SLVT, miss rate) | pass, with the utilization as a listed miss |
| `make eco-handoff` (views of release 1.1 and their check) | pass: models within 3.97 ps of the flat block at the FIB and rewrite ports (tolerance 5 ps) |

What release 1.1 changes:

* LAST_ERR at 0x38: bit 31 VALID, bits 19:0 the index of the most recent read
  delivered as all zero, taken with the counter snapshot
  (`doc/interface.rst`, "Registers").
* An INVAL write that ended OKAY is no longer lost when hrst_n asserts before
  its request has reached the core.
* A second short memory or core reset during a FIFO flush restarts the flush
  on both sides, so no read is issued twice (`doc/plan.rst`, "FIFOs").

The ECO added 672 cells, removed 318, resized 0 released
cells and moved none; 1,586 nets were routed again. The bars of these figures
are goals of the ECO's own sign-off configuration, set before the first run.

## Release 1.0

**Release 1.0 is commit dfacc5f**, signed off with SIGNOFF PASS under
`--release` (29 checks, record included) on run 11; its record is
`runs/release.rst`. The bench of release 1.1 gives short resets to every
domain in mid-traffic, and two of its runs fail on the released RTL: an INVAL
write is lost if hrst_n falls less than one hclk cycle after its data phase,
and two memory resets about 6.5 ns apart make the block issue an ARID twice.
For release 1.0 these runs stand as listed misses in `signoff/pending`, so
its sign-off with the new bench ends OPEN (run 12); release 1.1 fixes both.

## Targets and results

Figures of release 1.1 come from run 13 (its `--release` sign-off and own
checks at 478fe89); `runs/release.rst` and `runs/release_1_1.rst` give those
of release 1.0.

| Target | Limit | Result, release 1.1 | Source |
|---|---|---|---|
| Setup, func / capture / shift, SS | 0 ps | +62.5 / +62.5 / +236.5 ps | sign-off slack |
| Setup, func, TT / FF | 0 ps | +202.3 / +267.0 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +40.3 / +24.5 / +11.3 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +34.3 / +18.3 / +9.0 ps | sign-off slack |
| Hold, capture, FF | 0 ps | +11.3 ps | sign-off slack |
| Hit latency | 9 cycles | 8 | bench `workload` |
| Hit throughput | 1 lookup per cycle | 2,000 lookups in 2,000 cycles | bench `workload` |
| Match-to-allocate | one cycle, back-to-back misses to one index coalesce | coalesce into one read, on every PMT entry | bench `coalesce` |
| Lookups in flight | 128 | 128, the 129th waits for an exit | bench run of `rob_full` |
| Distinct-miss rate at 400 ns | 80 M/s | 114 M/s | bench run of `miss_rate`, `scripts/check_targets.py` |
| Skew within core_clk / mem_clk | 80 ps | 43.8 / 6.6 ps at SS, 37.4 / 6.2 ps at FF | `make eco-own-checks`, every mode |
| Insertion from each controller | 350 ps | at most 231.4 (core), 224.2 (mem), 274.5 ps (hclk), SS | `make eco-own-checks`, every mode |
| SLVT share | at most 25% of instances | 0% (0 of 106,243 instances, fill included) | `scripts/check_targets.py` |
| Scan chains | at most 24, 700 flops, one domain each | 24 chains of 168 to 267 flops, one domain each; every chain shifts in simulation | `scripts/check_scan.py`, `make scan-sim` |
| Static IR drop | 3% per rail | 1.37% VDD, 1.44% VSS (estimate) | sign-off ir |
| Starting utilization | 54% | 47.8% at the floorplan, 51.0% routed (listed miss) | `scripts/check_floorplan.py` |
| Outline | 5:1, fixed at RTL freeze | die 432.00 x 86.40 um (37,325 um2), core 429.84 x 84.24 um, unchanged by the ECO | sign-off goals and frozen |
| Controller pulses and handover | exact count, no glitch | 1 and 2 pulses as programmed, no glitch, on the final netlist | `make occ-netlist` |
| DRC, LVS, routing | clean | pass | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 99.7% lines, 99.7% branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 control (default draw) | sign-off mutants |
| Synthesized cells | at most 51,000 | 24,815 | sign-off size |
| ECO size | the ECO's goals: 1,200 added, 800 removed, 200 resized, 0 moved, 2,500 nets | 672 added, 318 removed, 0 resized, 0 moved, 1,586 nets rerouted | sign-off goals |

Figures that rest on the macros' timing, power or IR (the macros have only a
typical view) are estimates. The IR figure feeds each rail over all of its M9
straps as ideal sources, the block's boundary with the chip grid.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface
(`doc/interface.rst`), the review table (`doc/design_review.rst`, with the
reviews of the plan, of the floorplan change, of the first routed layout, of
release 1.0, of the ECO's plan and of the reset fixes); the protocol models
(`make model`); the full-size RTL and its bench; the constraints of the three
modes; the flow from synthesis to a routed GDS with scan chains, designed
clock trees, a stage that times and repairs every mode after the tree and a
routed repair that reroutes only the nets it touched; the power grid; the
hand-off views (`make handoff`, `make eco-handoff`) with the integration notes
(`doc/integration.rst`) and the clock controller note
(`doc/clock_controllers.rst`); the functional ECO of release 1.1 (`eco/`,
`flow/eco.tcl`, `scripts/eco_cones.py`, `make eco`) with its own sign-off
configuration (`signoff/adj_resolver_eco.toml`).

Open or weak, listed plainly:

* The starting utilization of 54% (above), in both releases.
* Release 1.0 fails two runs of the new bench (`hclk_inval`,
  `mem_reset_pairs`), which stand in `signoff/pending`; coverage and mutants
  of release 1.0 can't run while they fail, and its gate simulations fail the
  same two runs. Release 1.1 fixes both.
* The FIFO flush restart of release 1.1 is not proven by the message model:
  with a second reset and the fix, the memory and core cases ran 300 to 520 s
  (up to 42 million states) without an error and without finishing. The rule
  that a core or memory reset waits for CORE_READY and MEM_READY stays. The
  review of the fixes found one path, in release 1.0 too, where a side resumes
  on a done that overtook the far stop through skewed synchronizers; it needs
  a reading clock more than twice as slow as the writing one, which the
  specified clocks are not (`doc/design_review.rst`, E-12).
* Mutants: the default draw of each release misses 2 of 30 and 2 of 20
  control; on the bench of release 1.1 with the frozen RTL, the draw of seed
  11 catches 24 of 30 (80%, against the 85% bar), and the survivors are argued
  in `runs/bench_capacity_mutants.rst`. Only the default draw counts at a
  release.
* The sign-off's RTL equivalence rests about 130 compare points on 20,000
  random cycles rather than a proof; its DRC ran the deck on 80 of the die's
  396 windows; the kit has no LVS deck, so LVS traced metal and vias to the
  cells' pins without device extraction.
* The worst hold is +9.0 ps in release 1.1, in shift at FF into the new armed synchronizer of the fill FIFO (+8.3 ps in release 1.0, into a FIFO Gray pointer's synchronizer). The mode stage's own extraction reads shift
  hold about 5 ps more optimistic than the sign-off, which the ECO's 5 ps hold
  margin covers.
* The hand-off timing models lump each input's wire into its pin
  capacitance, so setup at the FIB inputs reads up to 13 ps worse at the top
  than flat (`doc/integration.rst`).
* A core reset asserting within the setup window of the hclk edge at which a
  snapshot completes can leave a mixed LAST_ERR copy for one cycle
  (`doc/design_review.rst`); no test covers it.

## Using it

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator, the equivalence checker, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator, Icarus Verilog, KLayout) and the installed
`signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: sign-off of lock, design, bench, coverage and mutants for both releases; synthesis, the ECO's cones and placement; equivalence; early sign-off; floorplan and scan checks; netlist simulations |
| `make synth` | synthesis into `build/synth/` |
| `make place placed-def` | floorplan, grid, scan swap, placement, stitching; DEF and netlist |
| `make cts route final` | clock trees, the mode stage, routing with its ECO stage, GDS, DEF and netlist for sign-off (about 5 minutes) |
| `make signoff` | the whole sign-off of release 1.0 (about 30 minutes on eight threads) and `make own-checks`, then `make eco-signoff` |
| `make own-checks` | clock insertion and skew, scan, floorplan, netlist simulations, SLVT share and miss rate |
| `make handoff` | the hand-off views of release 1.0 in `build/handoff/` and their check; `make handoff-bad` shows the check failing |
| `make eco` | the ECO of release 1.1 on the routed layout of release 1.0, into `build/eco/` (about 3 minutes) |
| `make eco-signoff` | the ECO's whole sign-off (`signoff/adj_resolver_eco.toml`), its frozen table check and its own checks |
| `make eco-handoff eco-picture` | the hand-off views of release 1.1 in `build/eco/handoff/`, and the picture of the ECO's cells |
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
| `eco/` | the ECO of release 1.1: its note, the RTL patches and the bench patch |
| `tests/` | the controller, unit, scan and reset benches and the checks' bad cases |
| `model/` | the protocol models |
| `constraints/` | the SDC of each mode |
| `flow/` | floorplan, pins, grid, taps, scan, clock tree, mode stage and hand-off scripts, flow settings |
| `scripts/` | the project's own checks, the mode stage driver and the pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tools/` | everything that names the tools, with their versions |
| `runs/` | the runs table, a record of each run that decided something, the release record and `signoff.csv` |
| `doc/` | specification, interface, design review, models, integration and clock controller notes |
