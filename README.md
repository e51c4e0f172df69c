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
base grade with the core at 1.125 GHz (889 ps), `adj_resolver_1g125`, and the
1.25 GHz grade (800 ps), `adj_resolver_1g25`. Both hold the same RTL and are
laid out in full.

![Routed layout of the base grade](doc/images/layout_1g125.png)

*The routed layout of the base grade of release 1.5, drawn from its GDS by
`make base-picture` (`scripts/routed_picture.py`; the image is generated and
committed with that script). The 12 macros are outlined: data and tag macros
upright along the north edge, the context file at the centre and the ROB
register files at the east end.*

## Releases

Release 1.5 is the one offered for hand-off. Releases 1.0 to 1.4 hold the two
invalidate races that it mends (design review RF-1, RF-2), and release 1.4
also the snapshot fault at a core reset (RF-3, RF-4), so they are no longer
offered.

| Release | Commit | What it is | Verdict |
|---|---|---|---|
| 1.5 | c56946a | both grades with the invalidate and snapshot fixes, each laid out in full: the base grade (`adj_resolver_1g125`) and the 1.25 GHz grade | each SIGNOFF PASS under `--release` (30 checks) |
| 1.4 | 961fa73 | resets at local edges; the base grade as a second ECO on release 1.1 (`adj_resolver_eco2`) | not offered: fails the bench runs `inval_pairs`, `inval_fill_sweep` and `snap_core_reset`, listed in `signoff/pending` |
| 1.3 | ca18531 | the 1.25 GHz grade with counted reset views | not offered (holds RF-1 and RF-2) |
| 1.2 | 35ed41f | release 1.1 and the first 1.25 GHz grade | not offered (holds RF-1 and RF-2) |
| 1.1 | 478fe89 | release 1.0 with the LAST_ERR register and two reset fixes, as an ECO on its routed layout | not offered: fails `inval_pairs` and `inval_fill_sweep` (listed); its layout stays the reference of the frozen outline and pins |
| 1.0 | dfacc5f | the base grade at 889 ps | not offered: fails `inval_pairs`, `inval_fill_sweep`, `hclk_inval` and `mem_reset_pairs` (listed) |

Each release has a record in `runs/` (`release.rst`, `release_1_1.rst` to
`release_1_5.rst`) with its checkout's runs, figures and what was left out.
`runs/runs.rst` lists every layout run. The scripts and patches of the two
ECOs stay in the tree (`flow/eco.mk`, `flow/eco2.mk`, `eco/`). The first
ECO still builds release 1.1's layout, which the sign-off of both grades
compares their outline and pins with. The second ECO (`make eco2`,
`make eco2-signoff`) is outside `make signoff` and CI; it was last built and
signed off at commit 10a87a8 (`runs/after_release_1_4.rst`). A third ECO for
release 1.5, on release 1.4's layout, missed setup and was replaced by the
full layout (commit d3c2081, `runs/release_1_5.rst`).

## Targets and results

Figures of release 1.5 (commit c56946a) from the sign-off runs and own checks
of both levels (runs B1 and G13, `runs/release_1_5.rst`); a clean checkout of
that commit rebuilt both layouts byte for byte and signed both off again, and
so did `make signoff` on a replaced machine (same record). Figures that rest on the macros'
timing, power or IR are estimates, since the macros have only a typical view.

| Target | Limit | Base grade, 889 ps (`adj_resolver_1g125`) | 1.25 GHz grade, 800 ps | Source |
|---|---|---|---|---|
| Setup, func / capture / shift, SS | 0 ps | +64.2 / +64.2 / +236.9 ps | +48.6 / +48.6 / +193.8 ps | sign-off slack |
| Setup, func, TT / FF | 0 ps | +220.6 / +290.4 ps | +182.8 / +239.3 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +39.5 / +25.5 / +12.9 ps | +41.9 / +26.0 / +13.2 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +32.2 / +16.6 / +6.9 ps | +28.7 / +13.5 / +4.5 ps | sign-off slack |
| Hit latency, throughput | 9 cycles, 1 lookup per cycle | 8 cycles, 2,000 lookups in 2,000 cycles | the same | bench `workload` |
| Lookups in flight, match-to-allocate | 128, one cycle | 128, back-to-back misses coalesce on every PMT entry | the same | bench `rob_full`, `coalesce` |
| Distinct-miss rate at 400 ns | 80 M/s | 114 M/s | 114 M/s | bench `miss_rate`, `scripts/check_targets.py` |
| Skew within core_clk / mem_clk | 80 ps | 40.8 / 11.4 ps SS, 34.5 / 11.5 ps FF | 34.5 / 15.8 ps SS, 27.7 / 16.7 ps FF | own clock report, every mode |
| Insertion from each controller | 350 ps | at most 257.5 ps (hclk, SS) | at most 282.9 ps (hclk, SS) | own clock report, every mode |
| SLVT share | 25% of the cells other than fill, decap and tap | 0% (LVT 6.6%) | 0% (LVT 15.6%) | `scripts/check_targets.py` |
| Scan chains | at most 24, 700 flops, one domain each | 24 chains, 5,862 flops, every chain shifts | the same | `scripts/check_scan.py`, `make scan-sim` |
| Reset crossings | every crossing ends at a synchronizer's first flop | 4 ends, all accepted (synthesized and routed netlists) | the same | `make rdc-check-base`, `rdc-check-grade` |
| Static IR drop | 3% per rail | 1.43% (estimate) | 1.30% (estimate) | sign-off ir |
| Starting utilization | 54% | 50.4% of the core after placement (listed miss) | 50.5% (listed miss) | `scripts/check_floorplan.py` |
| Outline, pins, pin order | as release 1.1 | kept | kept | sign-off frozen |
| Controller pulses, shortest resets | exact count; outputs known | pass at 889 ps; none unknown | pass at 800 ps; none unknown | `make occ-netlist`, `make xprop-minimum` |
| DRC, LVS, routing | clean | pass | pass | sign-off drc, lvs, routing |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 control | 99.7% / 99.7%; 27 of 30, 17 of 20 (default draw) | the same | sign-off coverage, mutants |
| Synthesized cells | at most 51,000 | 25,244 | 25,874 | sign-off size |
| Leakage, workload power | (reported) | 1.553 mW, 107.3 mW | 1.556 mW, 114.2 mW | sign-off power |

## What is closed and what is open

Closed in release 1.5: every target above but the starting utilization, in
both grades; the two invalidate races and the counter snapshot at a core
reset (design review RF-1 to RF-4), each shown by a bench run that fails on
release 1.4 and by a bad input that undoes its fix.

Open, each with the record that gives its case and reason:

* The bench shows the snapshot fault only as a _LO read answered OKAY with the counters' value after the reset; a copy torn within a setup window is not simulated, and the snapshot crossing's written reason states why the fix closes it (`runs/release_1_5.rst`).
* The _HI words of the counters never pass 0 in the bench, so a fault that reads them as 0 survives (mutant 7) (`runs/release_1_5.rst`).
* The settled-count mutants of the reset views survive the whole bench: the sign-off's mutant runs simulate a flat netlist, to which no synchronizer model attaches, and the FIFO unit bench's late runs are what catch them (`runs/bench_1_4.rst`).
* The late-synchronizer and FIFO-split models of the whole bench run outside the sign-off, which refuses a bench that binds into the design (`runs/bench_1_4.rst`).
* Other mutant survivors, each with its reason (`runs/bench_1_4.rst`, `runs/bench_1_3.rst`).
* The reset view's asynchronous set reaches the PMT's request data, untimed by the sign-off; the two view flops stay off the chains; the reset-crossing check takes no input port as a source (design review RR-7 to RR-9).
* A CTRL write that ends at the first hclk edge after hrst_n falls, and the ERROR answers up to about 16 ns after a core reset rises, behave as the interface states; no bench run covers them (RR-3, RR-4).
* The protocol models count edges, not time: the flush model is cut down to one FIFO with two words, and the message model's timing facts are derived by hand (`doc/models.rst`).
* The starting utilization of 54%, in every release (`runs/upright_placement.rst`).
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
| `bash .ci/run` | the CI test command (48 steps; see below) |
| `make signoff` | builds both grades of release 1.5 and signs each off, with a record run and then a `--release` run, and the own checks |
| `make base`, `make grade` | the routed layouts of the base grade and of the 1.25 GHz grade |
| `make base-signoff`, `make grade-signoff` | one level's sign-off and own checks (`BASE_SIGNOFF_FLAGS`, `GRADE_SIGNOFF_FLAGS` take `--record` or `--release`) |
| `make final`, `make eco`, `make eco2` | the routed layouts of releases 1.0, 1.1 and 1.4 (release 1.1's is the reference of both grades' frozen check) |
| `make rdc-check-base rdc-check-grade` | the reset-crossing check on the synthesized netlists; `rdc-check-release-1-1`, `rdc-check-grade-1-3` show it failing on earlier releases, `rdc-check-bad` on its bad cases |
| `make base-handoff grade-handoff` | the hand-off views (GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC) and their check |
| `make base-picture grade-picture` | the routed layout pictures |
| `make model` | the protocol models (outside CI) |
| `bash tests/units/run.sh` | the FIFO and SEC-DED unit benches |
| `bash tests/bench/bad_inputs.sh` | the bench against its bad inputs in `tests/cases` |

CI (`.ci/run`, on a clean clone) runs the sign-off's lock, design and bench of
releases 1.0 and 1.1 with coverage and mutants (open on their listed runs),
synthesis and the first ECO's cones, the cone comparison's bad cases, and
for both grades of release 1.5 the sign-off's lock, design and bench,
synthesis, placement and their equivalence, early sign-off, floorplan and
scan checks, and the reset-crossing check; with the FIFO unit bench and the
netlist simulations, each check beside its bad case. A clean clone of the
release commit with an empty HOME passed all 48 steps in 686 s, while a
release checkout ran beside it (`runs/release_1_5.rst`). It leaves out
routing, the whole sign-off, coverage and mutants of release 1.5, the
SEC-DED unit bench, the protocol models and the bench's bad inputs, which
`make signoff`, `make model` and the scripts above run.

The documents are in `doc/`: the specification (`plan.rst`), the interface,
the integration notes, the design review, the protocol models, the clock
controllers and the reset-crossing check. `eco/README.rst` describes the
ECOs and the release 1.5 patch, `grade/` holds the 1.25 GHz grade's patches, and `tools/README.rst`
says which tool runs each step.
