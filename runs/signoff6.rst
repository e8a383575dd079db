.. ============================================================================
.. signoff6.rst : whole sign-off runs s6 and s7 from clean checkouts
.. ============================================================================

==================================================================
Whole sign-off runs s6 (commit b851ab0) and s7 (commit 940bc1c)
==================================================================

Both runs are ``make signoff THREADS=8 CI_JOBS=10`` in a fresh clone with
an empty build folder. Each rebuilt every stage from synthesis to GDS, ran
the sign-off command with ``--record`` and then the project's own checks
and the hand-off views. Run s6 failed on one naming fault of the ECO stage;
commit 940bc1c fixes it, and run s7 on that commit gives SIGNOFF PASS with
every project check passing. Run s7 took 44 minutes, 35 of them in the
sign-off command (the DRC deck alone 2,079 s).

1 Run s6, commit b851ab0
========================

.. code-block:: text

   ERROR rtl, structure, equiv, crossings, power, ir, gatesim
         yosys exited with 1: final.v:410846: ERROR: Cannot add cell `\clock_repeater_0'
         because a signal with the same name was already created at final.v:78096
   FAIL  parasitics   0 of 3 items passed
         fail ss_100C_1v60: 2 of 112457 loaded nets have no or partial parasitics
              (unrouted or open?): clock_repeater_0, clock_repeater_1  (the same at tt and ff)
   SIGNOFF FAIL illampu_bf (not signed off): 21 passed; failed: gatesim, equiv, rtl,
         structure, crossings, power, ir, parasitics

Cause: the ECO stage gave each far branch repeater and its output net the
same name, clock_repeater_N. A Verilog module may not declare a wire and
an instance under one name, and in SPEF the name no longer points at one
net. Every other group passed, among them electrical, slack (setup
+0.091 ns, hold +0.044 ns), drc and lvs, and so did every project check:
the project's own netlist readers (equivalence, scan-enable trace, mode
switch on the final netlist) accepted the clash. That is a weakness of
the project checks; the sign-off command's netlist reader is the one that
catches it.

Fix, commit 940bc1c: the repeater's output net is named
clock_repeater_N_out. Partial run e6 (``signoff run --only
electrical,slack,gatesim``) on the rebuilt layout passed all three groups
(setup +0.108 ns, hold +0.044 ns) before s7 was started. A scan of the s6
netlist found no other name shared by a wire and an instance.

2 Run s7, commit 940bc1c: sign-off command
==========================================

.. code-block:: text

   PASS  lock, design, size, bench, structure, grid, antenna, crossings,
         placement, equiv, coverage, parasitics, electrical, slack, corners,
         macros, power, clocks, constrained, exceptions, sdc, gatesim, ir,
         routing, mutants, lvs, rtl, drc, goals
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF PASS illampu_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the run's main figures from the command's report;
``--record`` wrote 19 of them to ``runs/signoff.csv``.

==================================  ====================================
Figure                              s7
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

The command's notes that bear on what is covered: the SRAM timing views
are typical only, so paths through the memories are estimates; equivalence
compares with scan_en = 0 and scan_mode = 0 and leaves scan_out out; the
RTL comparison rests 258 of 66,081 compare points on 20,000 random cycles;
the deck's density rules were not checked; the SRAM macros are black boxes
to LVS and DRC; glitch power is left out.

3 Run s7: project checks
========================

Every project check passed after the command. The lines below are taken
from the run's log.

.. code-block:: text

   check-floorplan           0 failed (open-region density 0.537, 228 pins at their pin-order place)
   check-floorplan-fault     failed as expected on 8 spoiled inputs
   check-route               route check: 0 failures (router DRC none, all 112457 nets routed,
                             setup ss wns 0.060 ns, hold ff wns 0.138 ns)
   check-route-fault         failed as expected on 17 spoiled inputs
   scan_shift                SCAN SHIFT PASS (16 chains, 21,801 flops, 2,742 shift cycles)
   scan_shift_fault          SCAN SHIFT FAIL: 1 of 16 chains, chain 8 (must fail)
   check-scan-enable         pass 21801 scan flops of 9 cells take SCE from scan_en
   check-scan-enable-fault   logic and inverted, fail as expected
   equiv, equiv-place,       Verdict: EQUIVALENT (exit 0), three times
   equiv-final
   mode_switch_rtl           MODE SWITCH PASS
   reset_x                   RESET X PASS
   sim-fault-checks          7 must-fail runs (6 mode switch, 1 reset X), each failed as required
   clock-report              PASS at ss, tt and ff in ais and vde
   views                     every view written, the target ended without error
   mode_switch_netlist       MODE SWITCH PASS (shortest phase 4.340 ns high and low,
                             resume 687 to 740 cycles over eight switches)

The route check reads the flow's own timing, whose extraction differs
from sign-off's; sign-off's figures are the ones in the table above.

4 Run s7: clock report
======================

``scripts/clock_report.tcl`` on the final layout, wires extracted as
sign-off extracts them. The limit holds the derated latest arrival.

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

5 After s7
==========

- CI (``.ci/run``, the README's test command step by step) was run on
  commit d15ba98, which adds only this record to 940bc1c, in a fresh clone
  with an empty HOME: 15 passed, 0 failed, in 15 minutes.
- ``signoff/pending`` is empty; no item of the specification is left open
  by this run.
- The ECO's far branch repeaters route partly on met2, because the
  incremental global router does not hold new nets to the clock layers;
  the second repeater on the branch (clock_repeater_1) comes from that.
  The run's slews and timing meet their limits with it.
