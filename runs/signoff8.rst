.. ============================================================================
.. signoff8.rst : whole sign-off run s9, release 1.2
.. ============================================================================

=============================================
Whole sign-off run s9 (commit 5224629)
=============================================

Run s9 is ``make signoff THREADS=8 CI_JOBS=10`` in a fresh clone of commit
5224629 with an empty build folder. The commit gates the clock of every
memory port (Clock gating of memory ports and register banks, attempt 1)
and holds the power goal of at most 166 mW, with an empty pending list.
The run rebuilt every stage from synthesis to GDS, ran the sign-off command
with ``--record`` and then the project's own checks, the hand-off views,
their read-back (run v3) and the comparison of the timing models with the
netlist. It gave SIGNOFF PASS with the goal met, and every project check
passed (make exit 0). The run took 58 minutes, 35 of them in the sign-off
command (the DRC deck alone 2,103 s).

1 Sign-off command
==================

.. code-block:: text

   PASS  lock, design, size, bench, structure, grid, crossings, placement,
         antenna, equiv, macros, coverage, parasitics, electrical, slack,
         corners, power, routing, gatesim, constrained, clocks, exceptions,
         sdc, ir, mutants, rtl, lvs, drc, goals
   N/A   rebuilt, frozen, levels, faults, record
   SIGNOFF PASS illampu_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   goals   power_mw 141.44 (at most 166)

The table gives the run's main figures beside those of run s8, release
1.1. ``--record`` wrote the new figures to ``runs/signoff.csv``.

==================================  ==============================  ==============================
Figure                              s8, release 1.1                 s9, release 1.2
==================================  ==============================  ==============================
Power, workload at tt               195.5 mW                        **141.4 mW**
Memory view / flops / clock tree    57.4 / 47.3 / 32.0 mW           3.9 / 47.3 / 31.6 mW
Setup, ais / vde / shift at ss      +0.108 / +0.565 / +5.417 ns     +0.177 / +0.633 / +5.781 ns
Setup, ais / vde / shift at ff      +2.529 / +2.985 / +7.649 ns     +2.505 / +2.960 / +7.720 ns
Hold, ais and vde, ss / tt / ff     +0.474 / +0.239 / +0.132 ns     +0.453 / +0.233 / +0.137 ns
Hold, shift, ss / tt / ff           +0.214 / +0.103 / +0.044 ns     +0.453 / +0.179 / +0.053 ns
Static IR drop, VPWR / VGND         0.70 % / 0.48 %                 0.43 % / 0.41 %
Coverage, lines / branches          98.7 % / 97.0 %                 98.7 % / 97.0 %
Mutants, all / control              100 % / 100 %                   100 % / 100 %
Synthesized cells                   97,619                          97,632
Placed cells                        110,016                         109,403
Wire length                         6.081 m                         6.081 m
LVS, deck DRC                       clean, clean                    clean, clean
==================================  ==============================  ==============================

The command's notes are those of s8: the SRAM timing views are typical
only, so paths through the memories and their power are estimates;
equivalence compares with scan_en = 0 and scan_mode = 0 and leaves
scan_out out; the deck's density rules were not checked; the SRAM macros
are black boxes to LVS and DRC; glitch power is left out.

2 Project checks
================

Every project check passed after the command. The lines below are taken
from the run's log.

.. code-block:: text

   check-floorplan           pass (open-region density 0.541, 228 pins at their pin-order place)
   check-floorplan-fault     failed as expected on 8 spoiled inputs
   check-route               route check: 0 failures (setup ss wns 0.055 ns, hold ff wns 0.140 ns)
   check-route-fault         failed as expected on 17 spoiled inputs
   scan_shift                SCAN SHIFT PASS (16 chains, 21,810 flops)
   scan_shift_fault          SCAN SHIFT FAIL: 1 of 16 chains, chain 8 (must fail)
   check-scan-enable         pass 21810 scan flops of 9 cells take SCE from scan_en
   check-scan-enable-fault   logic and inverted, fail as expected
   equiv, equiv-place,       Verdict: EQUIVALENT (exit 0), three times
   equiv-final
   mode_switch_rtl           MODE SWITCH PASS, seeds 1, 2, 3, 4 and 6
   reset_x                   RESET X PASS
   sim-fault-checks          11 must-fail runs, each failed as required
   clock-report              PASS at ss, tt and ff in ais and vde
   views-compare             VIEWS COMPARE PASS: 0 groups over 20 ps
   views-compare-fault       VIEWS COMPARE FAIL (must fail)
   views-readback            VIEWS READBACK PASS
   views-readback-fault      every spoiled view failed its read-back (7 cases)
   mode_switch_netlist       MODE SWITCH PASS, seeds 1, 2, 3, 4 and 6

The mode-switch test printed the same figure lines as in s8, on the RTL
and on the final netlist, for every seed.

3 Clock report
==============

``scripts/clock_report.tcl`` on the final layout over 20,952 clk_core
sinks, 18 of them memory clock pins behind their port gates. The limit
holds the derated latest arrival.

====  ======  ==========  ========  =====  ======================
Plan  Corner  Insertion   Earliest  Skew   Underated earliest /
                                           latest
====  ======  ==========  ========  =====  ======================
ais   ss      4.441 ns    3.918 ns  0.523  3.731 / 4.229 ns
ais   tt      2.401 ns    2.131 ns  0.270  2.029 / 2.287 ns
ais   ff      1.581 ns    1.371 ns  0.210  1.305 / 1.506 ns
vde   ss      4.430 ns    3.907 ns  0.523  3.721 / 4.219 ns
vde   tt      2.400 ns    2.129 ns  0.270  2.028 / 2.285 ns
vde   ff      1.581 ns    1.371 ns  0.210  1.305 / 1.506 ns
====  ======  ==========  ========  =====  ======================

Limits: insertion at most 4.5 ns, skew at most 0.6 ns; all met, with
0.059 ns of insertion margin at ss.

4 Timing reports read
=====================

The worst setup path in ais at ss starts at ``dmd_ready`` (4.7 ns budget),
passes a clkinv_16 with fifteen loads (328 fF) and ends at
``u_egress.dmd_data[0]`` with +0.177 ns. The core reset from
``u_clkrst.u_core_reset.stage2`` reaches ``u_engine.cmd_rdata_re[21]``
through the bypass mux and a chain of repair buffers, arriving at
11.35 ns, and meets recovery with +1.054 ns. The clock trunk's largest
loads are ``clock_trunk_18_gate_buffer`` (685 fF, 1.019 ns of slew) and
``clock_trunk_4_fan_buffer`` (643 fF, 0.961 ns), within the 1.5 ns limit.

5 Not run
=========

CI (``.ci/run``, the README's test command step by step) passed on
commit 29858ce, which adds only this record to 5224629, in a fresh clone
with an empty HOME: 15 passed, 0 failed. The tt and shift models were read
back but not compared with the netlist. No timing simulation with
back-annotated delays was run, and no power figure exists for a real
macro whose clock stops.
