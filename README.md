# Adjacency resolver

`adj_resolver` is the adjacency resolver of a 14.4 Tb/s router, one instance in
each of its 24 packet-processing slices. It takes one forwarding descriptor
per core cycle from the FIB stage, finds the 128-bit adjacency of its
20-bit index in a 2,048-entry two-way cache or, on a miss, reads it from HBM
over AXI with SEC-DED checking, and hands the handle and adjacency to the
rewrite stage in entry order. A 48-entry pending-miss table keeps one memory
read in flight per distinct missing index, and up to 128 lookups can be in
flight. It is one flat ASAP7 block of 432 x 86.4 um with 12 SRAM macros, on
four clocks (core, memory 1.0 GHz, AHB 250 MHz and the tester's scan clock),
with two on-chip clock controllers for scan shift and at-speed capture.

It comes in two speed grades that drop into the same slice floorplan: the
base grade with the core at 1.125 GHz (889 ps) and the 1.25 GHz grade
(800 ps), `adj_resolver_1g25`. From release 1.4 both hold the same RTL.

![Routed layout of the 1.25 GHz grade](doc/images/layout_1g25.png)

*The routed layout of the 1.25 GHz grade of release 1.4, drawn from its GDS
by `make grade-picture` (`scripts/routed_picture.py`; the image is generated
and committed with that script). The 12 macros are outlined: data and tag
macros upright along the north edge, the context file at the centre and the
ROB register files at the east end.*

## Releases

| Release | Commit | What it is | Verdict |
|---|---|---|---|
| 1.0 | dfacc5f | the base grade at 889 ps | SIGNOFF OPEN on two runs of the later bench that its RTL fails (`hclk_inval`, `mem_reset_pairs`, listed in `signoff/pending`) |
| 1.1 | 478fe89 | release 1.0 with the LAST_ERR register and two reset fixes, as an ECO on its routed layout | SIGNOFF PASS under `--release` (30 checks) |
| 1.2 | 35ed41f | release 1.1 and the first 1.25 GHz grade | grade SIGNOFF OPEN on one bench run |
| 1.3 | ca18531 | the 1.25 GHz grade with counted reset views | grade SIGNOFF PASS under `--release` (30 checks) |
| 1.4 | 961fa73 | both grades with resets taken at local edges: the base grade as a second ECO on release 1.1 (`adj_resolver_eco2`), the 1.25 GHz grade laid out again | `adj_resolver_eco2` and the 1.25 GHz grade each SIGNOFF PASS under `--release` (30 checks) from a clean checkout; in the same checkout release 1.1 SIGNOFF PASS (30 checks) and release 1.0 SIGNOFF OPEN on its two listed runs |

Each release has a record in `runs/` (`release.rst`, `release_1_1.rst`,
`release_1_2.rst`, `release_1_3.rst`, `release_1_4.rst`) with its checkout's
runs, figures and what was left out. `runs/runs.rst` lists every layout run.
On a replaced machine, `make signoff` at 328c812 rebuilt the four layouts
byte for byte and gave the same verdicts and figures. After the release, the
bench holds the release 1.4 edges in its last checks that kept release 1.1's,
and both release 1.4 levels pass `--release` on it
(`runs/after_release_1_4.rst`).

## Targets and results

Figures of release 1.4 (commit 961fa73), from the release checkout's sign-off
runs and own checks of both levels (runs 16 and G12, `runs/release_1_4.rst`). Figures that rest on the
macros' timing, power or IR are estimates, since the macros have only a
typical view.

| Target | Limit | Base grade, 889 ps (`adj_resolver_eco2`) | 1.25 GHz grade, 800 ps | Source |
|---|---|---|---|---|
| Setup, func / capture / shift, SS | 0 ps | +11.0 / +11.0 / +236.5 ps | +48.5 / +48.5 / +191.3 ps | sign-off slack |
| Setup, func, TT / FF | 0 ps | +188.3 / +268.2 ps | +195.8 / +254.0 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +27.8 / +18.0 / +10.1 ps | +37.3 / +23.1 / +12.7 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +27.8 / +18.0 / +10.1 ps | +25.2 / +12.7 / +6.5 ps | sign-off slack |
| Hit latency, throughput | 9 cycles, 1 lookup per cycle | 8 cycles, 2,000 lookups in 2,000 cycles | the same | bench `workload` |
| Lookups in flight, match-to-allocate | 128, one cycle | 128, back-to-back misses coalesce on every PMT entry | the same | bench `rob_full`, `coalesce` |
| Distinct-miss rate at 400 ns | 80 M/s | 114 M/s | 114 M/s | bench `miss_rate`, `scripts/check_targets.py` |
| Skew within core_clk / mem_clk | 80 ps | 43.6 / 9.8 ps SS, 37.2 / 7.8 ps FF | 48.8 / 21.6 ps SS, 31.0 / 21.9 ps FF | own clock report, every mode |
| Insertion from each controller | 350 ps | at most 275.3 ps (hclk, SS) | at most 298.9 ps (hclk, SS) | own clock report, every mode |
| SLVT share | 25% of the cells other than fill, decap and tap | 0% (LVT 7.6%) | 0% (LVT 14.6%) | `scripts/check_targets.py` |
| Scan chains | at most 24, 700 flops, one domain each | 24 chains, 5,861 flops, every chain shifts | 24 chains, 5,861 flops, every chain shifts | `scripts/check_scan.py`, `make scan-sim` |
| Reset crossings | every crossing ends at a synchronizer's first flop | 4 ends, all accepted (synthesized and routed netlists) | the same | `make rdc-check-eco2`, `rdc-check-grade` |
| Static IR drop | 3% per rail | 1.43% (estimate) | 1.38% (estimate) | sign-off ir |
| Starting utilization | 54% | 47.8% at the floorplan (listed miss) | the same outline and macros (listed miss) | `scripts/check_floorplan.py` |
| Outline, pins, pin order | as release 1.1 | kept, with every released cell's placement (frozen) | kept (frozen) | sign-off frozen |
| ECO size against its goals | 6,000 added, 5,000 removed, 0 moved, 16,000 nets | 5,755 added, 4,854 removed, 0 moved, 15,279 nets | (laid out again) | sign-off goals |
| Controller pulses, shortest resets | exact count; outputs known | pass at 889 ps; none unknown | pass at 800 ps; none unknown | `make occ-netlist`, `make xprop-minimum` |
| DRC, LVS, routing | clean | pass | pass | sign-off drc, lvs, routing |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.7% / 99.7%; 27 of 30, 17 of 20 (default draw) | 99.7% / 99.7%; 27 of 30, 17 of 20 | sign-off coverage, mutants |
| Synthesized cells | at most 51,000 | 25,925 | 25,230 | sign-off size |
| Leakage, workload power | (reported) | 1.553 mW, 107.4 mW | 1.555 mW, 114.1 mW | sign-off power |

## What is closed and what is open

Closed in release 1.4: every target above but the starting utilization, in
both grades; the reset-domain crossings (design review RW-1 and RC-1), which
the reset-crossing check passes on both levels and the protocol models decide
with the setup-window rule; release 1.1's FIFO faults in the base grade
(RW-5); scan exclusion by cell function (RD-5); and the review of the fix
(rows RR, `doc/design_review.rst`).

Open, each with the record that gives its case and reason:

* The settled-count mutants of the reset views survive the whole bench: the sign-off's mutant runs simulate a flat netlist, to which no synchronizer model attaches, and the FIFO unit bench's late runs are what catch them (`runs/bench_1_4.rst`).
* The late-synchronizer and FIFO-split models of the whole bench run outside the sign-off, which refuses a bench that binds into the design (`runs/bench_1_4.rst`).
* Other mutant survivors, each with its reason (`runs/bench_1_4.rst`, `runs/bench_1_3.rst`).
* The reset view's asynchronous set reaches the PMT's request data, 15.3 ps from failing when that arc is timed; the two view flops stay off the chains; the reset-crossing check takes no input port as a source (design review RR-7 to RR-9).
* A CTRL write that ends at the first hclk edge after hrst_n falls, and the ERROR answers up to about 16 ns after a core reset rises, behave as the interface states; no bench run covers them (RR-3, RR-4). After the release, the bench reads LAST_ERR at each hclk edge after a core reset falls (`runs/after_release_1_4.rst`).
* The equivalence checker reads the routed netlist of the second ECO as inconclusive, since its registers keep the names of releases 1.0 and 1.1; the sign-off proves it equal to the synthesized netlist, which the checker proves equal to the RTL (`runs/release_1_4.rst`).
* The protocol models count edges, not time: the flush model is cut down to one FIFO with two words, and the message model's timing facts are derived by hand (`doc/models.rst`).
* The starting utilization of 54%, in every release (`runs/upright_placement.rst`).
* Release 1.0 fails two runs of the later bench (`hclk_inval`, `mem_reset_pairs`), listed in `signoff/pending` (`runs/release_1_1.rst`).
* The sign-off's DRC runs the deck on 80 of the die's 396 windows, LVS traces metal to the cells' pins without device extraction, and about 130 RTL compare points rest on random cycles (`runs/release_1_4.rst`).
* The hand-off timing models lump each input's wire into its pin capacitance, so FIB setup reads up to 14 ps worse at the top than flat (`doc/integration.rst`).

## Using it

The project needs the installed tools named in `tools/README.rst` (synthesis,
the router, the simulator, the equivalence checker, OpenROAD-flow-scripts with
the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, rumur) and the
installed `signoff` command, which is the project's sign-off. Link `build/`
to a folder of your own (for example under /var/cache) before a long run;
every stage reruns when the content of its inputs changes.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command (41 steps; see below) |
| `make signoff` | builds every level and signs it off: release 1.0, release 1.1, and both levels of release 1.4, each with a record run and then a `--release` run, with the own checks (about three hours from an empty build folder) |
| `make final`, `make eco`, `make eco2`, `make grade` | the routed layouts of release 1.0, 1.1, release 1.4's base grade and the 1.25 GHz grade |
| `make eco2-signoff`, `make grade-signoff` | one level's sign-off and own checks (`ECO2_SIGNOFF_FLAGS`, `GRADE_SIGNOFF_FLAGS` take `--record` or `--release`) |
| `make rdc-check-eco2 rdc-check-grade` | the reset-crossing check on the synthesized netlists of release 1.4; `rdc-check-release-1-1`, `rdc-check-grade-1-3` show it failing on the earlier releases, `rdc-check-bad` on its bad cases |
| `make eco2-handoff grade-handoff` | the hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC) and their check |
| `make eco2-picture grade-picture` | the ECO's cells on release 1.1 and the grade's routed layout |
| `make model` | the protocol models (outside CI) |
| `bash tests/units/run.sh` | the FIFO and SEC-DED unit benches |
| `bash tests/bench/bad_inputs.sh` | the bench against its bad inputs in `tests/cases` |

CI (`.ci/run`, on a clean clone) runs the sign-off's lock, design and bench of
every level with coverage and mutants of release 1.0 and 1.1, synthesis, the
ECO cones of both ECOs, placement of the base grade and of the 1.25 GHz
grade with their equivalence, early sign-off, floorplan and scan checks, the
reset-crossing checks, the FIFO unit bench and netlist simulations, each
check beside its bad case. A clean clone of 9e40ebb with an empty HOME
passed all 41 steps in 542 s on the current machine
(`runs/after_release_1_4.rst`); one of 961fa73 took 1,872 s on the
earlier machine. It
leaves out routing, the whole sign-off,
coverage and mutants of release 1.4, the SEC-DED unit bench, the protocol
models and the bench's bad inputs, which `make signoff`, `make model` and
the scripts above run.

The documents are in `doc/`: the specification (`plan.rst`), the interface,
the integration notes, the design review, the protocol models, the clock
controllers and the reset-crossing check. `eco/README.rst` describes both
ECOs, `grade/` holds the 1.25 GHz grade's patches, and `tools/README.rst`
says which tool runs each step.
