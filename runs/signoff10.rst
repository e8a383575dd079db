.. ============================================================================
.. signoff10.rst : whole sign-off run s11, release 1.4
.. ============================================================================

=============================================
Whole sign-off run s11 (commit b130039)
=============================================

Run s11 is ``make signoff THREADS=8 CI_JOBS=10`` in a fresh clone of
commit b130039 with an empty build folder. The commit is that of run s10
(commit 1b1df06) with one change to the hand-off timing models: they are
written with each input of a gate timed alone, as sign-off times it
(``runs/views.rst``, section 8). The RTL, constraints, limits and every
flow stage up to the final layout are those of s10. The run rebuilt every
stage from synthesis to GDS, ran the sign-off command with ``--record``
and then the project's own checks, the hand-off views and their
comparison. It took 115 minutes, 49 of them in the sign-off command,
with CI of the same commit running beside the project checks. The command gave
SIGNOFF PASS, every project check passed, and make ended with exit 0.

1 Sign-off command
==================

.. code-block:: text

   PASS  lock, design, size, bench, structure, grid, placement, equiv,
         antenna, crossings, macros, coverage, parasitics, electrical,
         slack, corners, power, constrained, clocks, exceptions, sdc,
         gatesim, ir, routing, mutants, rtl, lvs, drc, goals
   N/A   rebuilt, frozen, levels, faults, record
   SIGNOFF PASS illampu_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=144.66 setup_slack_ns=0.24914 hold_slack_ns=0.12112 wire_length_um=6.0848e+06

The table gives the main figures beside those of run s9, release 1.2.
The final DEF is byte for byte that of s10, and the recorded figures
(``runs/signoff.csv``) are those of s10.

==================================  ==============================  ==============================
Figure                              s9, release 1.2                 s11, release 1.4
==================================  ==============================  ==============================
Power, workload at tt               141.4 mW                        144.7 mW (+2.3 %)
Setup, ais / vde / shift at ss      +0.177 / +0.633 / +5.781 ns     +0.249 / +1.285 / +5.635 ns
Setup, ais / vde / shift at ff      +2.505 / +2.960 / +7.720 ns     +2.772 / +3.227 / +7.698 ns
Hold, ais and vde, ss / tt / ff     +0.453 / +0.233 / +0.137 ns     +0.447 / +0.245 / +0.121 ns
Hold, shift, ss / tt / ff           +0.453 / +0.179 / +0.053 ns     +0.446 / +0.264 / +0.137 ns
clk_core insertion, ss, ais / vde   4.441 / 4.430 ns                4.269 / 4.245 ns
clk_core skew, ss / tt / ff         0.523 / 0.270 / 0.210 ns        0.418 / 0.293 / 0.222 ns
Slowest clock net at ss             1.265 ns                        0.393 ns
Core reset recovery, ais at ss      +1.054 ns (11.35 ns arrival)    +3.493 ns (8.98 ns arrival)
Spare cells                         none                            1,343 in 79 clusters
Synthesized cells                   97,632                          97,632
Wire length                         6.081 m                         6.085 m
Open-region density, floorplan      0.541                           0.549
LVS, deck DRC                       clean, clean                    clean, clean
==================================  ==============================  ==============================

The command printed the notes of s9 again, but for the rtl group, which
rests 256 of 66,126 compare points on 20,000 random cycles (259 in s9).
The project's equivalence check proves all three netlists (section 2).

2 Project checks
================

.. code-block:: text

   check-floorplan           pass (open-region density 0.549, 228 pins at their place, 1,343 spare cells)
   check-floorplan-fault     failed as expected on every spoiled input
   check-route               route check: 0 failures
   check-route-fault         failed as expected on every spoiled input
   scan_shift                SCAN SHIFT PASS (16 chains)
   scan_shift_fault          SCAN SHIFT FAIL: 1 of 16 chains, chain 8 (must fail)
   check-scan-enable         scan enable check: 0 failures
   equiv, equiv-place,       Verdict: EQUIVALENT (exit 0), three times
   equiv-final
   check-netlist-names-fault every reader refused the spoiled netlists
   mode_switch_rtl           MODE SWITCH PASS, seeds 1 to 16
   reset_x                   RESET X PASS
   sim-fault-checks          17 must-fail runs, each failed as required
   clock-report              PASS at ss, tt and ff in both plans, over the 4.25 ns plan in ais at ss
   views-readback            VIEWS READBACK PASS
   views-readback-fault      every spoiled view failed its read-back
   views-compare             VIEWS COMPARE PASS: 0 rows missed, limit 20 ps
   views-compare-fault       failed as expected (8 rows; the scan arc row)
   views-paths               largest difference 0.6 to 3.0 ps in every mode at ss and ff
   mode_switch_netlist       MODE SWITCH PASS, seeds 1 to 16
   reset_x_netlist           RESET X PASS

3 Models against the netlist
============================

Every port group of every model agrees with the netlist within 9 ps, as
in run v6 on the s10 layout, whose comparison file this run repeats line
for line. ``east_in`` hold, which missed by 49 to 56 ps at ss in s10,
reads +7 ps in ais and vde and +1 ps in shift. The clock tree path arcs
agree with the underated arrivals at the port registers within 8 ps.

4 Views
=======

The hand-off reading gave the figures of s10 (``runs/signoff9.rst``,
section 4); ``views-paths`` found every port group's worst path with the
same start and end as the sign-off reading, within 3.0 ps. The read-back
passed, and every spoiled view failed its read-back.

5 Open
======

The clock plan's insertion target of 4.25 ns is missed by 19 ps in ais
at ss (4.269 ns) and stands in the pending list after the attempts of
``runs/clock4.rst``; the 4.5 ns limit is met.
