Sign-off of run 7
=================

The whole sign-off ran on run 7 (``make signoff`` at commit 1e6163e, 42
minutes on eight threads) and recorded its figures in ``runs/signoff.csv``.
It passes 25 checks, among them DRC, LVS, routing, equivalence with the
synthesized netlist and with the RTL, gate simulation of every bench run on
both netlists, crossings, clocks, electrical, sdc, constrained, exceptions,
power, coverage and the goals. Antenna is not applicable (the kit has no
antenna rules).

=============  =======  ======================================================
Check          Verdict  Finding
=============  =======  ======================================================
slack          open     functional mode met at SS, TT and FF; shift and
                        capture below
ir             open     8.73% on VDD and 9.76% on VSS, against 3%
mutants        open     24 of 30 over all modules, 17 of 20 in control logic
record         fail     only because its pending row no longer matched, once
                        the run had written ``runs/signoff.csv``
=============  =======  ======================================================

The slack check found three kinds of miss::

    fail output_setup/shift/SS: -3.5466 ns (at least 0), core_rst_n to fib_ready;
         4 of 280 endpoints miss
    fail setup/shift/SS: -0.024999 ns (at least 0), hrst_n to
         u_regs.snapshot_high_q[52]$_SDFFE_PP0P_/D; 19 of 13097 endpoints miss
    fail hold/shift/FF: -0.010637 ns (at least 0), u_fill_fifo.wr_gray_q[1]/QN to
         u_fill_fifo.u_sync_wr_ptr.stage1_q[1]/D; 10 of 13089 endpoints miss

The first came from the shift constraints. In test mode the reset
synchronizers are bypassed, so the reset ports reach the ready and valid
outputs through logic, and the 889 ps bound on the resets met the outputs'
4 ns budget. The test protocol holds the resets high in shift, so the shift
constraints now hold them high by case analysis and no longer bound them.
The second miss in shift goes with it; in capture the same 19 paths from
hrst_n into the register file's snapshot registers miss by 25 ps at SS, a
path that the flow's repair, which times functional mode alone, never sees.
The hold misses at FF are FIFO pointers into the first stage of their
synchronizers, between trees that are balanced at SS.

The IR drop peaks at the ROB handle file at the east edge::

    fail drop/VDD: 8.7309 % (at most 3), 61.1 mV at u_rob.u_handle (426.652, 68.64)
    fail drop/VSS: 9.7611 % (at most 3), 68.3 mV at u_rob.u_handle (426.652, 68.256)
    note: static, with ideal supplies: VDD over its 10 pin shapes on M9

The M9 straps stand every 43.2 um from x = 6 um, so the last lies about 30 um
west of the ROB files, which the grid reaches only through M5 to M8. The
figure rests on the macros' typical views and is an estimate.

After the change to the shift constraints the slack, sdc, constrained,
exceptions, crossings and clocks checks were run again on the same layout and
the record renewed for them (see the runs table).
