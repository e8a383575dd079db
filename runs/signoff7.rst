.. ============================================================================
.. signoff7.rst : whole sign-off run s8 from a clean checkout
.. ============================================================================

=============================================
Whole sign-off run s8 (commit 67d4c12)
=============================================

Run s8 is ``make signoff THREADS=8 CI_JOBS=10`` in a fresh clone of commit
67d4c12 with an empty build folder. It rebuilt every stage from synthesis
to GDS, ran the sign-off command with ``--record`` and then the project's
own checks, the hand-off views, their read-back and the comparison of the
timing models with the netlist. It gave SIGNOFF PASS, and every project
check passed (make exit 0). The run took 64 minutes, 41 of them in the
sign-off command (the DRC deck alone 2,439 s).

Commit 67d4c12 changes, against 940bc1c of run s7, the scripts that write
and check the hand-off views and the mode-switch test. The RTL, the
constraints, the layout stages and the limits are those of 940bc1c, and
the layout came out the same: every figure of the command equals that of
s7, ``--record`` wrote ``runs/signoff.csv`` unchanged, and the route
picture is the same file.

1 Sign-off command
==================

.. code-block:: text

   PASS  lock, design, size, bench, structure, grid, crossings, placement,
         antenna, equiv, macros, coverage, parasitics, electrical, slack,
         corners, power, gatesim, constrained, clocks, exceptions, sdc, ir,
         routing, mutants, rtl, lvs, drc, goals
   N/A   rebuilt, frozen, levels, faults, record
   SIGNOFF PASS illampu_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the run's main figures from the command's report.

==================================  ====================================
Figure                              s8
==================================  ====================================
Setup, ais / vde / shift at ss      +0.108 / +0.565 / +5.417 ns
Hold at ss / tt / ff (worst mode)   +0.214 / +0.103 / +0.044 ns (shift)
Hold, ais and vde, ss / tt / ff     +0.474 / +0.239 / +0.132 ns
Static IR drop, VPWR / VGND         0.70 % / 0.48 %
Power, workload at tt               195.5 mW
Coverage, lines / branches          98.7 % / 97.0 %
Mutants, all / control              100 % / 100 %
Synthesized cells                   97,619
Placed cells                        110,016
Die area                            5,222,486 um2 (the outline goal)
Wire length                         6.081 m, 0 router violations
LVS                                 clean
Deck DRC                            clean
==================================  ====================================

The command's notes that bear on what is covered are those of s7: the
SRAM timing views are typical only, so paths through the memories are
estimates; equivalence compares with scan_en = 0 and scan_mode = 0 and
leaves scan_out out; the RTL comparison rests 258 of 66,081 compare points
on 20,000 random cycles; the deck's density rules were not checked; the
SRAM macros are black boxes to LVS and DRC; glitch power is left out.

2 Project checks
================

Every project check passed after the command. The lines below are taken
from the run's log.

.. code-block:: text

   check-floorplan           pass (open-region density 0.537, 228 pins at their pin-order place)
   check-floorplan-fault     failed as expected on 8 spoiled inputs
   check-route               route check: 0 failures (router DRC none, setup ss wns 0.060 ns,
                             hold ff wns 0.138 ns)
   check-route-fault         failed as expected on 17 spoiled inputs
   scan_shift                SCAN SHIFT PASS (16 chains, 21,801 flops)
   scan_shift_fault          SCAN SHIFT FAIL: 1 of 16 chains, chain 8 (must fail)
   check-scan-enable         pass 21801 scan flops of 9 cells take SCE from scan_en
   check-scan-enable-fault   logic and inverted, fail as expected
   equiv, equiv-place,       Verdict: EQUIVALENT (exit 0), three times
   equiv-final
   mode_switch_rtl           MODE SWITCH PASS, seeds 1, 2, 3, 4 and 6
   reset_x                   RESET X PASS
   sim-fault-checks          11 must-fail runs (10 mode switch, 1 reset X), each failed as required
   clock-report              PASS at ss, tt and ff in ais and vde
   views                     every view written
   views-compare             VIEWS COMPARE PASS: 0 groups over 20 ps
   views-compare-fault       VIEWS COMPARE FAIL: 8 groups over 20 ps (must fail)
   views-readback            VIEWS READBACK PASS
   views-readback-fault      every spoiled view failed its read-back (7 cases)
   mode_switch_netlist       MODE SWITCH PASS, seeds 1, 2, 3, 4 and 6

The hand-off views, their read-back and the model comparison are recorded
as run v2 (Hand-off views, run v2). The GDS of s8 has the digest
733b320b22b1900a; the merged GDS carries its time of writing, so its bytes
differ from build to build while its content does not.

3 Clock report
==============

``scripts/clock_report.tcl`` on the final layout, wires extracted as
sign-off extracts them, over 20,943 clk_core sinks (18 of them macro clock
pins). The limit holds the derated latest arrival.

====  ======  ==========  ========  =====  ======================
Plan  Corner  Insertion   Earliest  Skew   Underated earliest /
                                           latest
====  ======  ==========  ========  =====  ======================
ais   ss      4.392 ns    3.935 ns  0.457  3.748 / 4.183 ns
ais   tt      2.393 ns    2.123 ns  0.270  2.022 / 2.279 ns
ais   ff      1.575 ns    1.397 ns  0.178  1.330 / 1.500 ns
vde   ss      4.368 ns    3.911 ns  0.457  3.725 / 4.160 ns
vde   tt      2.385 ns    2.115 ns  0.270  2.014 / 2.272 ns
vde   ff      1.571 ns    1.393 ns  0.178  1.326 / 1.496 ns
====  ======  ==========  ========  =====  ======================

Limits: insertion at most 4.5 ns, skew at most 0.6 ns; all met.

4 Timing reports read
=====================

Three paths of the ais reports at ss are worth naming, although each is
met. The worst setup path starts at ``dmd_ready`` (4.7 ns budget), passes
an inv_16 with a fanout of eleven (244 fF) and a nor2b_2 that drives a
long wire at 0.715 ns of slew, and ends at ``u_egress.dmd_data[28]`` with
+0.108 ns. The core reset from ``u_clkrst.u_core_reset.stage2`` reaches
``u_ingress.stamp_count[0][14]`` through the bypass mux and 21 buffers of
timing repair, arriving at 11.09 ns after leaving the flop at 4.07 ns, and
meets recovery with +1.474 ns. The clock trunk's fan buffers drive up to
741 fF (``clock_trunk_4_fan_buffer``, 1.100 ns of slew) and 603 fF
(``clock_trunk_16_gate_buffer``, 0.905 ns), within the 1.5 ns limit.

5 Not run
=========

CI (``.ci/run``, the README's test command step by step) passed on
commit 0a6a4fb, which adds only this record to 67d4c12, in a fresh clone
with an empty HOME: 15 passed, 0 failed. The tt and shift timing models
were read back but not compared with the netlist. No timing simulation
with back-annotated delays was run.
