.. ============================================================================
.. signoff9.rst : whole sign-off run s10, release 1.4
.. ============================================================================

=============================================
Whole sign-off run s10 (commit 1b1df06)
=============================================

Run s10 is ``make signoff THREADS=8 CI_JOBS=10`` in a fresh clone of
commit 1b1df06 with an empty build folder. The commit builds the clock
tree to the transition plan of the specification, gives the core and APB
resets a buffer tree and lays 79 spare cell clusters into the base layers
(``runs/clock4.rst``, run c12); the RTL and the testbench are those of
release 1.3. The run rebuilt every stage from synthesis to GDS, ran the
sign-off command with ``--record`` and then the project's own checks, the
hand-off views (run v5) and their comparison. It took 91 minutes, 37 of
them in the sign-off command. The command gave SIGNOFF PASS. One project
check failed, the comparison of the timing models with the netlist, and
make ended with exit 2 (section 3).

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
The layout equals that of run c12: every figure below that c12 read is
the same.

==================================  ==============================  ==============================
Figure                              s9, release 1.2                 s10, release 1.4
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
   views-compare             VIEWS COMPARE FAIL: 3 rows missed, limit 20 ps
   views-compare-fault       failed as expected (8 rows; the scan arc row)
   views-paths               largest difference 0.6 to 3.0 ps in every mode at ss and ff
   mode_switch_netlist       MODE SWITCH PASS, seeds 1 to 16
   reset_x_netlist           RESET X PASS

3 Model comparison miss
=======================

Every port group of every model agrees with the netlist within 8 ps but
east_in, whose hold differs as the table gives, in ps, the model reading
less slack than the netlist.

=========  ========  ========  ========  ========  ========  ========  =========
Group      ais, ss   ais, tt   ais, ff   vde, ss   vde, tt   vde, ff   shift, ss
=========  ========  ========  ========  ========  ========  ========  =========
east_in    49        16        6         49        16        6         56
=========  ========  ========  ========  ========  ========  ========  =========

In ais at ss the netlist's worst hold path from ``dmd_ready`` ends at
``u_egress.dmd_data[51]`` with +0.718 ns, where in s9 it read +1.104 ns;
the model's hold arc gives +0.668 ns. The model is pessimistic, so a top
over it is safe for hold, but the difference is over the 20 ps bar and
its cause was not traced. A first look: the model writer's own session
(router timer, final database, the model constraints without driving
cells) finds the worst hold path from ``dmd_ready`` through
``rebuffer4740`` and ``remap12753`` (o22ai_1) with +0.618 ns, while the
netlist reading, with the top's buf_4 driver on the port, ranks the path
through ``remap12628`` (nor2_4) first. The two readings thus take
different branches of the ``dmd_ready`` fan-out as the fastest, and the
model's single arc follows the writer's. The miss stands in the pending
list. Every other row,
the clock tree path arcs included (within 8 ps), passed.

4 Views, run v5
===============

The views were built from the s10 layout within the run. The hand-off
reading gave the figures below, in ns; ``views-paths`` found every port
group's worst path with the same start and end as the sign-off reading,
within 3.0 ps.

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
ais    ss      +0.249      +0.447
ais    tt      +2.228      +0.245
ais    ff      +2.769      +0.121
vde    ss      +1.286      +0.446
vde    ff      +3.225      +0.121
shift  ss      +5.635      +0.446
shift  ff      +7.698      +0.137
=====  ======  ==========  ==========

5 Not run
=========

The views read-back and comparison ran on this layout only. CI on the
release commit is recorded in the README.
