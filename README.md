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
1.25 GHz grade, `adj_resolver_1g25` (releases 1.2 and 1.3), which is the
function of release 1.1 with the core at 0.800 ns and a FIFO reset that holds
through any sequence of resets.

![Routed layout of the 1.25 GHz grade](doc/images/layout_1g25.png)

*The routed layout of the 1.25 GHz grade (run G10, release 1.3), drawn from
its GDS by `make grade-picture` with `scripts/routed_picture.py`; the image is
generated and committed with that script. The 12 macros are outlined: data
and tag macros upright along the north edge, the context file at the centre
and the ROB register files at the east end.*

## Releases

| Release | Commit | What it is | Verdict |
|---|---|---|---|
| 1.0 | dfacc5f | the base grade at 1.125 GHz | SIGNOFF OPEN with the bench of release 1.1: two runs that its RTL fails stand in `signoff/pending` (`runs/release_1_1.rst`) |
| 1.1 | 478fe89 | release 1.0 plus the LAST_ERR ECO and two reset fixes, on its routed layout | SIGNOFF PASS under `--release` (30 checks); renewed at releases 1.2 and 1.3 on the rebuilt layout (SIGNOFF PASS, 30 checks) |
| 1.2 | 35ed41f, with the grade at 62b8d91 | release 1.1 plus the 1.25 GHz grade | the grade was SIGNOFF OPEN on the locked bench's run `regs,test_mode,last_err` at 0.800 ns |
| 1.3 | ca18531 | release 1.1 with the bench of release 1.3, and the 1.25 GHz grade with counted reset views | the grade is SIGNOFF PASS under `--release` (30 checks); release 1.1 SIGNOFF PASS (30 checks); release 1.0 SIGNOFF OPEN on its two listed runs |

Release 1.3 is the one commit ca18531. A clean checkout of it with an empty
build folder rebuilt release 1.0 and release 1.1 to their released DEFs and
the grade to the DEF of development run G10. `make signoff` then gave release
1.0 SIGNOFF OPEN (25 passed, open only on the two runs that its RTL fails)
and release 1.1 SIGNOFF PASS (30 checks), with the own checks of both
passing. The grade's part of that call asked for `--release --record`
together, which the sign-off refuses (SIGNOFF ERROR: a release compares its
figures with the record, which a run of its own writes). The same checkout
therefore ran `make grade-signoff GRADE_SIGNOFF_FLAGS=--record` (SIGNOFF
PASS, 29 checks, with every own check passing), which wrote the grade's rows
of `runs/signoff.csv`, the one file that changed in the checkout, and then
`signoff run signoff/adj_resolver_1g25.toml --release`, which ended
SIGNOFF PASS with 30 checks passed (record and goals among them). The rows are committed after the release. Its record is
`runs/release_1_3.rst`; the grade's closure record is `runs/grade_1g25.rst`,
and the bench's record `runs/bench_1_3.rst`.

After release 1.3 the main line adds, with no change to the RTL, the layout steps
or the constraints: a bench test that fills tags of all ones and all zeros
through each of the 48 PMT entries and index pairs that differ in one tag
bit, which catches the grade's last seed-13 survivor without a test
(18bdc2e, `runs/after_release_1_3.rst`); CI's grade steps and FIFO unit bench
in a second chain beside the base releases' (77b98d4); and the grade's
sign-off target building release 1.1's routed layout, which its frozen
check compares with (a2d1e93). On a replaced machine, `make grade-signoff`
at a2d1e93 rebuilt the grade from an empty build folder to the figures of
run G10 and ended SIGNOFF PASS (30 checks) with every own check passing, and
`make eco-signoff` there gave release 1.1 SIGNOFF PASS (30 checks) at its
released figures. Neither was a `--release` run, so the release verdicts
stay those of ca18531; release 1.0's sign-off was not run again.

The grade is built from the sources of release 1.1 with two patches in
`grade/`:

* `40_async_fifo.patch`, the FIFO reset. Each of the core and memory domains
  exports a view of its own reset, held 24 of its edges after the reset
  ends, which the far domain takes through one two-flop synchronizer for
  both FIFOs and the units. A FIFO side held by its own reset keeps its
  pointer until the far side certainly holds (12 edges after the release),
  and one held by the far view clears it at once. No handshake state
  outlives a reset. The flush model decides it on both FIFOs with resets of
  either domain in any state and late crossings, and the message model with
  the units (`make model`). It replaces the four-phase flush of release 1.2,
  which failed three resets in a row, and fixes a fault of release 1.1.
* `41_axi_capture.patch`, which loads the AXI capture registers at every
  edge with RREADY high, so that RVALID reaches the capture valid flop alone;
  after the FIFO change, RVALID's path to the 137 data flops had become the
  worst functional path.

Its constraints are written from the base grade's by `scripts/grade_sdc.py`,
its pins are those of release 1.1 (`flow/pins_release_1_1.tsv`), and it uses
RVT and LVT cells only. The bench of release 1.3 sets every test-mode window
in PLL cycles of the controller under test, which closed the grade's open run
of release 1.2, and adds the run `reset_triples` of three and four resets in
a row. Release 1.1 passes every run of it.

## Targets and results

Figures of the base grade come from release 1.1 (run 13 and its renewed
sign-off); those of the 1.25 GHz grade from run G10, the release checkout's
sign-off and own checks of release 1.3 at ca18531.

| Target | Limit | Release 1.1, 889 ps | 1.25 GHz grade, 800 ps | Source |
|---|---|---|---|---|
| Setup, func / capture / shift, SS | 0 ps | +62.5 / +62.5 / +236.5 ps | +40.5 / +40.5 / +192.3 ps | sign-off slack |
| Setup, func, TT / FF | 0 ps | +202.3 / +267.0 ps | +186.6 / +248.2 ps | sign-off slack |
| Hold, func, SS / TT / FF | 0 ps | +40.3 / +24.5 / +11.3 ps | +41.9 / +25.1 / +10.5 ps | sign-off slack |
| Hold, shift, SS / TT / FF | 0 ps | +34.3 / +18.3 / +9.0 ps | +30.5 / +17.8 / +10.4 ps | sign-off slack |
| Hold, capture, FF | 0 ps | +11.3 ps | +10.5 ps | sign-off slack |
| Recovery / removal of the reset views, SS | 0 ps | (no such flop) | +402.9 / +141.4 ps | sign-off slack |
| Hit latency | 9 cycles | 8 | 8 | bench `workload` |
| Hit throughput | 1 lookup per cycle | 2,000 lookups in 2,000 cycles | 2,000 in 2,000 | bench `workload` |
| Match-to-allocate | one cycle | back-to-back misses coalesce on every PMT entry | the same, at 0.800 ns | bench `coalesce` |
| Lookups in flight | 128 | 128, the 129th waits | the same, at 0.800 ns | bench `rob_full` |
| Distinct-miss rate at 400 ns | 80 M/s | 114 M/s | 114 M/s | bench `miss_rate`, `scripts/check_targets.py` |
| Skew within core_clk / mem_clk | 80 ps | 43.8 / 6.6 ps SS, 37.4 / 6.2 ps FF | 35.2 / 14.7 ps SS, 27.5 / 16.2 ps FF | own clock report, every mode |
| Insertion from each controller | 350 ps | at most 274.5 ps (hclk, SS) | at most 278.4 ps (hclk, SS) | own clock report, every mode |
| SLVT share | 25% of the cells other than fill, decap and tap | 0% | 0% (LVT 12.4%) | `scripts/check_targets.py` |
| Scan chains | at most 24, 700 flops, one domain each | 24 chains of 168 to 267 flops | 24 chains, 5,849 flops, every chain shifts in simulation | `scripts/check_scan.py`, `make scan-sim` |
| Static IR drop | 3% per rail | 1.44% (estimate) | 1.37% (estimate) | sign-off ir |
| Starting utilization | 54% | 47.8% at the floorplan (listed miss) | the same outline and macros (listed miss) | `scripts/check_floorplan.py` |
| Outline, pins, pin order | as release 1.1 | die 432.00 x 86.40 um | unchanged (sign-off frozen: ports, pins, pin order, outline) | sign-off frozen |
| Controller pulses and handover | exact count, no glitch | 1 and 2 pulses, no glitch, PLL 889 ps | 1 and 2 pulses, no glitch, PLL 800 ps | `make occ-netlist` |
| Control outputs after the shortest resets | known | (not run) | none unknown; the release 1.2 grade left axi_arvalid and axi_rready unknown | `make xprop-minimum` |
| DRC, LVS, routing | clean | pass | pass | sign-off drc, lvs, routing |
| Coverage | 90% lines and branches | 99.7% / 99.7% | 99.7% / 99.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (default draw) | 27 of 30, 17 of 20 (default draw) | sign-off mutants |
| Synthesized cells | at most 51,000 | 24,815 | 25,450 | sign-off size |
| Leakage, workload power | (reported) | 1.553 mW, 107.5 mW | 1.555 mW, 114.1 mW | sign-off power |

Figures that rest on the macros' timing, power or IR (the macros have only a
typical view) are estimates. The grade's hand-off views (`make grade-handoff`) match the flat block
within 3.97 ps at the FIB and rewrite ports.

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
`signoff/adj_resolver_1g25.toml`) with its counted reset views, decided by
the flush and message models and read by a reviewer with no part in them
(`doc/design_review.rst`, rows RS, RB and RC).

Open or weak, listed plainly:

* A memory reset that asserts within the setup window of an edge at which
  the fill FIFO takes a word can split that word and its Gray pointer
  across their bits, since the asynchronous reset reaches the push enable
  of flops that it does not clear, and the core may take the mixed word by
  its third edge (design review RC-1). Release 1.1 has the same path. A
  version that held and cleared the FIFOs from flops alone (run G8) let a
  word move at the first edge of the own reset, which the unit bench's rule
  forbids and neither model covers, so it was taken back. The sign-off does
  not judge reset-domain crossings; only the reviewer's setup-window model
  shows the case.
* The message model takes its timing facts (a view settles only after the
  far FIFO sides hold, a drain lasts one edge, the flush outlasts the
  install in flight) from the counts and the clock bound, derived by hand
  and stated in `doc/models.rst`; the model does not check them. Both
  models count edges, not time, and leave out power-up, which the unit
  bench and `make xprop-minimum` cover.
* The bench's `reset_triples` runs the RTL with plain synchronizers, so it
  can't show a fault that needs a late crossing; only the FIFO unit bench
  and the flush model do. It did not catch release 1.0's FIFO fault, whose
  window only `mem_reset_pairs` meets.
* Release 1.1 keeps the FIFO fault that the flush model found, listed as
  known misses of `make model` (24 passed, 4 failed, each failure a listed
  miss of release 1.1 or of an earlier grade patch) and of the FIFO unit
  bench (98 passed, 3 failed, all three on release 1.1 and each passing on
  the grade). No run of the whole bench shows it, so release 1.1's verdict
  stays.
* Mutants that survive the grade's default draw (27 of 30 and 17 of 20
  control caught): the CORR_HI read of the UNCORR high word and the context
  memory written half a cycle early, as in release 1.1; the reset view's
  settled count of the core domain stuck at 1 and that of the memory domain
  inverted, which only a late-resolving synchronizer shows (the FIFO unit
  bench's late runs fail with a settled count of 0, but the whole bench runs
  plain synchronizers); the bank's CACHE_EN gate, as in release 1.1; and the
  drain start taken one edge later, which drops the request of that edge with
  the others. Seed 13 on the grade caught 28 of 30 and 20 of 20 control at
  release 1.3, with survivors the ROB read enable held high and bit 18 of one
  PMT entry's fill index stuck at 0. The bench after the release has a test
  for the second (tags through every PMT entry), and seed 13 on the grade now
  catches 29 of 30 and 20 of 20; the ROB read enable stays, since the word is
  used only after a read that has the enable high anyway
  (`runs/after_release_1_3.rst`).
* The interface leaves points that the bench had to settle: the register
  file answers INVAL and _LO reads with ERROR for up to two hclk cycles
  after the core reset ends (now stated), and the new first-cycle access
  after a core reset is therefore a STATUS read.
* The starting utilization of 54%, in every release.
* Release 1.0 fails two runs of the bench of release 1.1 (`hclk_inval`,
  `mem_reset_pairs`), which stand in `signoff/pending`; release 1.1 fixes both.
* The flush model (`model/fifo_flush.m`, run by `make model` outside CI) is
  cut down to one FIFO with two words and two-bit pointers. Rules 1 and 2
  (release 1.1 and the first grade patch) run with at most three resets, and
  the grade's reset views with resets in any state. All hold only under the
  clock bound of at most two core_clk edges in a row and never two mem_clk
  edges in a row, which both grades' clocks meet (`doc/models.rst` says what
  the models leave out).
* Mutants: the default draw of release 1.1 misses 2 of 30 and 2 of 20
  control, and seed 13 on release 1.1 now catches 28 of 30 and 20 of 20
  control (`runs/bench_1_3.rst`, with a reason for every survivor); seed 11
  on the frozen RTL caught 24 of 30 (80%). Only the default draw counts at a
  release.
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
| `bash .ci/run` | the CI test command: sign-off of lock, design, bench, coverage and mutants for both base releases, and of lock, design and bench for the grade; the FIFO unit bench; synthesis, the ECO's cones and placement of the base grade and of the 1.25 GHz grade; equivalence; early sign-off; floorplan and scan checks; netlist simulations. The FIFO unit bench and the grade's steps run in a second chain beside the rest; a clean clone of 24887d0 passed all 32 steps in 612 s, and one of a2d1e93 in 878 s, every step about a third slower in that run. It leaves out routing, the whole sign-off, the grade's coverage and mutants, the SEC-DED unit bench, the protocol models and the bench's bad inputs |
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
| `make grade-signoff` | the grade's whole sign-off (`signoff/adj_resolver_1g25.toml`) and its own checks; `GRADE_SIGNOFF_FLAGS=--record` writes its figures into `runs/signoff.csv`, and `GRADE_SIGNOFF_FLAGS=--release` adds the release bars, in a run of its own after the record |
| `make grade-handoff grade-picture` | the grade's hand-off views in `build/grade/handoff/` and its routed picture |
| `make grade-placed-path-classes grade-path-classes` | slack of the grade review's path classes at placement and on the routed layout |
| `make grade-pin-table` | checks the committed pin table against the rebuilt release 1.1 |
| `make eq-synth eq-layout` | equivalence of the netlists with the RTL (`grade-eq-synth grade-eq-layout` for the grade) |
| `make model` | the protocol models (outside CI, about 26 minutes) |
| `bash tests/units/run.sh` | the FIFO and SEC-DED unit benches (`UNIT_SELECT=fifo` for the FIFO alone, as in CI) |
| `bash tests/bench/bad_inputs.sh` | the bench against its bad inputs in `tests/cases` (about 9 minutes) |
| `make xprop-minimum SIM_NETLIST=...` | the four-state check from the shortest resets; `make grade-own-checks` runs it on the grade |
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
| `grade/` | the 1.25 GHz grade's RTL patches on top of release 1.1 |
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
