Clock controllers
=================

Two on-chip clock controllers stand between the PLL clocks and the block's
trees. Controller A (``u_occ_core``) takes core_clk and drives the core tree,
and controller B (``u_occ_mem``) takes mem_clk and drives the memory tree. In
functional mode each passes its PLL clock. In scan shift each passes scan_clk,
and in capture each cuts one or two pulses from its running PLL clock. The
hclk domain has no controller: the hclk test mux (``u_hclk_mux``) gives it
scan_clk whenever test_mode is 1.

Structure
---------

Both controllers are instances of ``occ`` and are built alike. Each has a PLL
side and a test side, each side with its own enable and clock gate, and a
glitch-free output mux between them.

=====================  ==========  ===================================================
Part                   Clock       Job
=====================  ==========  ===================================================
``u_out_mux``          --          output mux, one AO22 cell and an inverter on its
                                   select; the select is the test side's enable
``pll_sync_q``         PLL, rise   PLL side's enable, first stage: test_mode low and
                                   the test side's enable low
``pll_enable_q``       PLL, fall   PLL side's enable, second stage
``u_pll_gate``         PLL         clock gate of the PLL side (ICGx1)
``test_sync_q``        test, rise  test side's enable, first stage: test_mode high and
                                   the PLL side's enable low
``test_enable_q``      test, fall  test side's enable, second stage
``u_test_gate``        test        clock gate of the test side (ICGx1)
``u_test_mux``         --          test clock: scan_clk while scan_en is 1, the pulse
                                   gate's output while it is 0
``u_pulse_gate``       PLL         pulse gate (ICGx1), its test enable tied low so that
                                   only the pulse counter opens it
``scan_en_stage1_q``,  PLL, rise   scan_en synchronized to the PLL clock
``scan_en_stage2_q``
``armed_q``,           PLL, rise   pulse counter
``pulse_enable_q``,
``second_q``
=====================  ==========  ===================================================

The second stage of each enable changes on the falling edge of its own clock,
while that clock is low, and a clock gate passes a new enable only while its
clock is low. The output mux therefore changes its select only while both
gated clocks are low, the condition under which its AND-OR form
cannot glitch. The test side's two flops are cleared asynchronously while
test_mode is 0 and the domain's reset port is low. A controller that powers up
with its test side enabled then still starts its PLL clock during the
functional reset, when scan_clk may not run at all. That clear acts only in
functional mode, where the test clock is the closed pulse gate and the PLL
side is still disabled, so it too moves the select with both gated clocks low.
The pulse counter is held idle while test_mode is 0.

Handover
--------

The two enables form an interlock: a side is enabled only when it has seen
the other side's enable low, through two flops of its own clock.

Functional to test. With scan_en 1 and scan_clk stopped, test_mode rises. At
the next rising and falling edges of the PLL clock the PLL side's enable falls
and its gate closes in the low phase, so the output stops low. The test side
sees this only on edges of its own clock, which in shift is scan_clk: the
first scan_clk rise sets ``test_sync_q``, the following fall sets
``test_enable_q`` and moves the output mux to the test side, and the test gate
opens at the next low phase. scan_clk reaches the tree from the second pulse
on, and the protocol lets four pulses pass before it relies on one.

Test to functional. With scan_en 1 and scan_clk stopped, test_mode falls. The
test side lets go only on edges of scan_clk, so the tester gives two more
scan_clk pulses, or resets the domain, which clears the test side at once. The
PLL side then sees the test side's enable low and opens its gate within two
PLL edges.

Capture pulses
--------------

In capture (test_mode 1, scan_en 0) the test clock is the output of the pulse
gate. The counter synchronizes scan_en through two PLL flops. After it has
seen scan_en high, the first PLL edge at which it sees it low sets
``pulse_enable_q``, and with it ``second_q`` from the pulse count input
(test_core_pulses for controller A, test_mem_pulses for B). The pulse gate
opens in the following low phase. With the input at 0 the enable falls at the
next edge, so exactly one PLL pulse passes. With the input at 1 ``second_q``
holds the enable for one more edge and exactly two pulses pass, back to back
at the PLL period. The counter then waits until it has seen scan_en high and
low again, so a capture never repeats on its own. The pulses arrive 3 to 5 PLL
cycles after scan_en falls, depending on where the fall lands against the PLL
clock.

The minimum times of the test protocol follow from these chains of flops. They
are listed in *Test protocol* in *Adjacency resolver integration*: 16 PLL
cycles from the fall of scan_en covers the 5 cycles to the last pulse with
room, 4 PLL cycles before scan_en rises again let the gate close, and 20 PLL
cycles around a change of test_mode let the PLL side's enable and gate settle
before scan_clk starts.

Proof by netlist simulation
---------------------------

``make occ-netlist`` runs ``tests/occ/occ_netlist.py``, which simulates each
controller in the routed netlist of the whole block, in Icarus Verilog with
the kit's cell models. Each run keeps its PLL clock free-running (889 ps for
A, 1,000 ps for B) against a 10 ns scan_clk, changes every mode input in the
middle of a PLL high phase, the worst case for a controller that switched
without waiting for its gates, and checks at the root of the tree:

* that every high and low phase of the output lasts at least the shorter half
  period of the two clocks, less 20 ps (no glitch);
* that a power-up with the test side at 1 still gives the PLL clock during the
  reset, and that the reset clears the test side;
* that shift passes one output pulse for each scan_clk pulse;
* that capture passes exactly one pulse with the count input at 0 and exactly
  two with it at 1, and no pulse after scan_en rises again;
* that the output runs on the PLL clock again after test mode.

``make occ-netlist-bad`` puts back two faults found in review (the pulse gate
enabled by scan_en, and a test side that the reset does not clear) and
passes only if the simulation fails on each.

The simulation runs the netlist without back-annotated delays, with 10 ps on
every flop output, so it proves the order of the enables and the pulse count.
That the select and the enables change only while the clocks are low rests on
the flops' clock edges above and on the clock gating checks of the timing
sign-off.

======================  ===========  =========  =========================================
Controller              PLL period   Result     Pulses in capture (count input 0, 1)
======================  ===========  =========  =========================================
A (``u_occ_core``)      889 ps       PASS       1, 2
B (``u_occ_mem``)       1,000 ps     PASS       1, 2
======================  ===========  =========  =========================================

The table gives the release run, on its routed netlist
(``make own-checks``, which runs ``make occ-netlist`` with
``SIM_NETLIST=build/flow/adj_resolver.v``).
