Reset crossing check
====================

Each of the three resets (core_rst_n, mem_rst_n and hrst_n, active low)
enters its domain through a ``reset_sync`` synchronizer. Its two flops clear
asynchronously when the port asserts and release after two edges of the
domain's clock. Up to release 1.3 the domain's logic takes its reset straight
from the second flop, so a flop that the reset clears only through its data
input can see the reset change within its setup window. In release 1.4 of the
base grade, and in the 1.25 GHz grade built with the same change, a
``sync_2ff`` inside each ``reset_sync`` (``u_assert``) takes the reset again
at a local edge, so the reset reaches the rest of the domain only from a flop
of the domain's own clock. Its first flop is then the one place where the
asynchronous assertion is sampled.

The reset crossing check finds every such place in a synthesized netlist.
The sign-off judges clock-domain crossings only, so this check stands beside
it.

How the check works
-------------------

The check reads the flat synthesized netlist of a level, the Liberty files of
the cells and macros, and the RTL sources of the same level. It sets up
functional mode first: test_mode and scan_en are held at 0, and the constants
are carried through the Liberty function of every cell. An input of a gate
that can no longer change the gate's output (for example the raw reset at
``u_bypass``, an AO22 whose other term the test_mode constant selects) is not
part of any cone. Flops that can hold only one value in functional mode count
as constants too. These are the flops that test_mode holds in clear, and the
flops whose next state is a constant that their clear or preset, if any,
also forces. In the clock controllers these are the pulse counter, the test
side's enable flops and the PLL side's enable chain, 18 flops in all, and
the report lists them.

The sources of a reset are its port and every flop whose asynchronous set
or clear the reset reaches, directly or from another source, through
combinational logic. Cones stop at every flop, macro and clock gate, so a
reset that reaches a flop only through a flop with synchronous assertion is
never a source.

The check then lists every end whose cone holds a source of a reset that
does not force that end asynchronously:

* the data input of a flop, which holds its enable and synchronous clear,
  since the ASAP7 flops have neither pin,
* every input of an SRAM macro (``fakeram7_*``, ``fakeregfile_*``) other
  than its clock, because a write split by the reset is the same fault,
* the enable and test enable of a clock gate, because a gated clock in the
  setup window is the same fault too.

A listed end passes in one of two ways. The first flop of a synchronizer
wrapper is the accepted end of a crossing. Any other end needs a written
reason. Every other listed end fails the check, and so does a written reason
that matches no listed end.

Synchronizer wrappers
~~~~~~~~~~~~~~~~~~~~~

``scripts/sync_stages.py`` elaborates the RTL with its hierarchy kept and
finds every instance of ``sync_2ff`` with its width. It writes one row per
stage flop, named as synthesis names the register bit (for example
``u_req_fifo.u_sync_wr_ptr.stage1_q[0]``, or ``u_seq.u_sync_cache_en.stage1_q``
for width 1). The scan flow reads the same table.

The check accepts the first stage of an instance only when the netlist
confirms it. These conditions must all hold:

* the netlist holds exactly as many stage 1 flops as the width,
* each stage 1 flop has its stage 2 flop of the same bit, on the same clock,
* each stage 1 flop drives nothing but the data input of its stage 2 flop,
* the stage 2 flop takes nothing beyond its stage 1 flop and the logic that
  also feeds stage 1 (the wrapper's reset),
* neither flop has a clear or preset that can act in functional mode.

A flop found any other way is never an accepted end, whatever its name.

Running the check
-----------------

The make targets are in ``flow/rdc.mk`` and write into ``build/rdc/LEVEL/``.

=========================  ==============================================  =========================
Target                     Level                                           Passes when
=========================  ==============================================  =========================
``rdc-check-eco2``         release 1.4 of the base grade                   the check passes
``rdc-check-grade``        the 1.25 GHz grade as its sources stand         the check passes
``rdc-check-release-1-1``  release 1.1                                     the check fails, with the
                                                                           fill FIFO's storage, write
                                                                           pointer and Gray pointer
                                                                           failing for mem_rst_n
``rdc-check-bad``          the cases in ``tests/cases``                    each case gives its
                                                                           expected result
=========================  ==============================================  =========================

To check another level, give its netlist, its RTL and a level name:

.. code-block:: sh

   python3 scripts/check_rdc.py --netlist NETLIST --rtl 'SOURCES/*.v' \
     --reasons constraints/reset_crossings.toml --level NAME --out build/rdc/NAME

``tests/rdc/run.sh`` runs the cases and takes further levels as
``--level NAME NETLIST RTL_GLOB pass|fail``. The check takes 10 to 20 s a
level on one thread, and the six cases 30 to 50 s. It exits 1 on a failing end,
an unused reason, a netlist line that it cannot read, a cell that no Liberty
file holds, a cell output without a function or a missing input.

Results
~~~~~~~

============  ==========================  ============  ======  ========  =======
Reset         Level                       Source flops  Listed  Accepted  Failing
============  ==========================  ============  ======  ========  =======
core_rst_n    release 1.1                 4             2,120   8         2,112
mem_rst_n     release 1.1                 2             755     4         751
hrst_n        release 1.1                 2             150     2         148
core_rst_n    release 1.3 grade           5             2,129   12        2,117
mem_rst_n     release 1.3 grade           3             620     8         612
hrst_n        release 1.3 grade           2             150     2         148
core_rst_n    release 1.4                 4             2       2         0
mem_rst_n     release 1.4                 2             1       1         0
hrst_n        release 1.4                 2             1       1         0
============  ==========================  ============  ======  ========  =======

In release 1.1 and the release 1.3 grade nearly every flop with a
synchronous reset is listed, because the domain's reset comes straight from
the second synchronizer flop. The fill FIFO's write side is among them
(design review, *Review of the grade's reset views*, RC-1): all 544 storage
bits, the three bits of ``wr_bin_q`` and the three of ``wr_gray_q`` take
mem_rst_n in their push enable. In the grade the reset views add one source
per domain (``view_q``), and the far side's view synchronizers are accepted
ends. In release 1.4 the four ``u_assert`` first flops are the only listed
ends, and each is accepted. The 1.25 GHz grade rebuilt with the same change
gives the same four.

The report
~~~~~~~~~~

=====================  ==================================================================
File                   Contents
=====================  ==================================================================
``report.txt``         counts per reset, the watched registers (the fill FIFO's write
                       side), the sources with their clocks, the flops held constant,
                       the wrappers and their verdicts, the listed ends grouped by
                       register, the reasons applied or unused, and the result
``crossings.tsv``      one row per listed end and reset, with clock, pins, sources and
                       verdict
``sync_stages.tsv``    the stage flops of the level's wrappers
=====================  ==================================================================

Adding a written reason
-----------------------

A reason is one ``[[crossing]]`` table in ``constraints/reset_crossings.toml``.
It covers one flop (``flop``), every listed bit of one register
(``register``, the name without bit indices) or one macro or clock gate
(``cell``), for one reset of one level:

.. code-block:: toml

   [[crossing]]
   level = "grade"
   reset = "mem_rst_n"
   register = "u_unit.state_q"
   reason = "Why the value taken at the reset's edge is never used before it is rewritten or cleared."
   bench = "tb/adj_resolver_tb.sv"
   test = "mem_reset"

The reason must say why the value that the flop takes at the reset's edge
is never used before it is rewritten or cleared. The bench test must show it
with the flop randomized at that edge, and the check confirms that the bench
file names the test. A table for the level being checked that matches no
listed end fails the check, so a reason goes stale as soon as the crossing
is gone. At present no level has a reason.

What the check leaves out
-------------------------

* Crossings at the block's ports. A reset that reaches an output port
  (fib_ready, rw_valid, axi_arvalid and axi_rready fall with their domain's
  reset) is counted in the report but not judged, because the flops that
  take it are in the neighbouring blocks.
* Scan shift and capture, where the synchronizers are bypassed and the
  reset ports must be held high.
* A reset assertion that only timing can judge, such as the removal and
  recovery of the reset views' asynchronous set, which the sign-off times.
* The clock controllers' handover. The test side's enable flops clear from
  the domain's reset port, but in functional mode they already hold 0 after
  the first reset, so the check treats them as constants. A controller that
  powers up with the test side enabled, or leaves test mode through the
  reset, starts its PLL clock through the two-flop enable chain, which the
  controller netlist simulation covers.
* Whether a synchronizer's first flop resolves in time, which is a question
  of clock-domain crossing and timing.
