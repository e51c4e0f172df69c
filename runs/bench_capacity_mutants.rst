ROB capacity and mutants
========================

ROB capacity
------------

The ROB now reports its free order numbers and the sequencer takes off the
lookups placed at the last two edges (see *RTL freeze*). The bench run
``rob_full`` holds 128 lookups behind one delayed read, fed back to back and
with 0, 1, 2 and 5 idle cycles after each take. It checks that exactly 130
descriptors are taken (128 placed and the two-entry skid buffer), that
nothing more enters for 400 cycles while no result leaves, also after the held
read returns with rw_ready low, and that each single exit admits exactly one
more descriptor. The same bench on the RTL before the change:

==============  ====================  ====================
Feed            Before (125 limit)    After
==============  ====================  ====================
back to back    130 taken             130 taken
0 idle cycles   129 taken             130 taken
1, 2, 5 idle    128 taken             130 taken
after one exit  nothing admitted      one admitted, 5 cycles after the exit
==============  ====================  ====================

The bench counts placements through the FIB handshake and its reference
model, since the design check of the sign-off bars a bench from reading
inside the design, and a probe would break gate simulation.

Test mode in the design's bench
-------------------------------

The test-mode run was an extra bench, which a release does not count. It is
now one of the design's own runs (``+test=regs,test_mode``; the sign-off takes
at most 12 runs, so two pairs of tests share a run). Gate simulation runs every
design run on the scan netlist too, where scan_clk moves the chains, so the run
now clocks the block with capture pulses only; shift on the netlist is left to
the scan shift simulation. Leaving test mode is followed by a reset, and a hit
in capture mode replaces the check that a line installed in test mode
survives. All 12 runs pass in 18.9 s against 40 s, and gate simulation passes
24 of 24 on the synthesized and the final netlist.

Mutants
-------

The cases outside the test and reset protocols are now specified in
*Adjacency resolver interface*, "Outside the protocols", and the bench tests
them: scan_en raised again before the capture pulses, a 300 ps test_mode dip
in shift, a core reset of one capture pulse, a short core_rst_n pulse seen at
one memory edge, and a memory reset while fill data waits behind a walk (the
data that the core takes by the third core edge is delivered, and later data
read again).

=====================  ===========  ===========
Mutants                Before       After
=====================  ===========  ===========
all modules            24 of 30     28 of 30
control logic          17 of 20     18 of 20
=====================  ===========  ===========

Two mutants over all modules survive, and are listed as a weakness of the
bench:

* the CORR_HI read selecting the UNCORR high word: both words stay 0 until a
  counter passes 2^32 counts, and the counters can't be preset from the bus or
  by the bench;
* the context memory written half a cycle early with the same data: only a
  read of the same row at that edge could show it, and the design never makes
  one.

Two control mutants survive as well: the core side's view of the write side
stopping held high (every flush still ends cleared), and the bank's own
CACHE_EN gate on a fill's row write, which only CACHE_EN falling within the
few cycles of an install could show. Only core_rst_n is tested with a short
pulse, although the rule covers every reset port.
