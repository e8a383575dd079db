.. ============================================================================
.. signoff4.rst : whole sign-off run s4 from a clean checkout
.. ============================================================================

=======================================================
Whole sign-off run s4, clean checkout of commit da2cad2
=======================================================

Run s4 is ``make signoff THREADS=8 CI_JOBS=10`` in a fresh clone of
commit da2cad2 with an empty build folder. It rebuilt every stage from
synthesis to GDS (layout run k15 of the clock record), ran the sign-off
command with ``--record`` and then the project's own checks and the
hand-off views. The whole run took 53 minutes, 40 of them in the sign-off
command.

1 Sign-off command
==================

The command ended in SIGNOFF FAIL: 27 groups passed, two failed and five
had nothing to judge.

.. code-block:: text

   PASS  lock, design, size, structure, bench, grid, coverage, crossings,
         placement, equiv, antenna, macros, parasitics, slack, corners,
         gatesim, power, constrained, clocks, exceptions, sdc, routing, ir,
         mutants, lvs, rtl, goals
   FAIL  electrical   25 of 28 items passed, 636 s
         fail slew/ais/ss_100C_1v60: 5 pins over; worst clock_tap_29_buffer/A 1.556 ns (at most 1.5),
              clock_tap_26_buffer/A 1.536 ns (at most 1.5)
         (the same in vde and shift at ss)
   FAIL  drc          3 of 4 items passed, 2358 s
         fail rule/ct.1_b: 6 of 'ct.1_b : maximum length of mcon : 0.17um' at (948.41, 1266.41),
              (988.43, 1274.23), (988.43, 1274.07) and 3 more
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL illampu_bf (not signed off): 27 passed; failed: drc, electrical

The table gives the main figures of the run, which ``--record`` wrote to
``runs/signoff.csv``.

==================================  ====================================
Figure                              s4
==================================  ====================================
Setup, ais / vde / shift at ss      +0.041 / +0.498 / +5.981 ns
Hold at ss / tt / ff (worst mode)   +0.314 / +0.124 / +0.042 ns
Static IR drop, VPWR / VGND         0.70 % / 0.48 %
Power, workload at tt               195.4 mW
Coverage, lines / branches          98.7 % / 97.0 %
Mutants, all / control              100 % / 100 %
Synthesized cells                   97,619
Placed cells                        109,845
Die area                            5,222,486 um2 (the outline goal)
LVS                                 clean
Deck DRC                            6 markers, rule ct.1_b
==================================  ====================================

2 Project checks
================

Every project check passed after the command. The lines below are taken
from the run's log.

.. code-block:: text

   check-floorplan           pass, and check-floorplan-fault failed as expected on 8 spoiled tables
   check-route               pass, and check-route-fault failed as expected on 17 spoiled inputs
   scan_shift                SCAN SHIFT PASS  (16 chains, 21,801 flops, 2,742 shift cycles)
   scan_shift_fault          SCAN SHIFT FAIL: 1 of 16 chains, chain 8 (must fail)
   check-scan-enable         pass 21801 scan flops of 9 cells take SCE from scan_en
   check-scan-enable-fault   logic and inverted, fail as expected
   equiv, equiv-place,       Verdict: EQUIVALENT (exit 0), three times
   equiv-final
   mode_switch_rtl           MODE SWITCH PASS
   reset_x                   RESET X PASS
   sim-fault-checks          every must-fail run failed as required
   clock-report              PASS at ss, tt and ff in ais and vde (ss: 4.398 / 4.373 ns, skew 0.473 ns)
   views                     every view built
   mode_switch_netlist       MODE SWITCH PASS (shortest phase 4.340 ns, resume 687 to 740 cycles)

3 Diagnosis
===========

The three slow taps are SRAM clock pins with no tree below them, at the
far end of long macro branches, each driven by one clkbuf_16 beside the
root. The flow's own electrical report after the ECO stage showed no pin
over the limit there, while sign-off read up to 1.556 ns, so the flow
reads these slews about 5 % lower than sign-off does. Attempts k16 to k19
of the clock record, which shortened those branches, either moved the
SRAM clocks far enough to break setup or overflowed global routing, and
none is kept.

The six DRC markers are pairs of overlapping contacts. Each lies at a
register's reset pin on a net that the ECO stage's repair and rerouting
touched (net8063 and net8077 near x = 948 um and 988 um), where the
router's contact to the pin meets another contact. The router's own check
reports no marker. Run s3 on commit 7698ed0, with one ECO round, had none.

Both items stand in ``signoff/pending`` with these figures. The clock
insertion limit, open since run s1, is met in this run and its row is
gone.

4 Release run s5
================

Run s5 is ``make signoff THREADS=8 CI_JOBS=10 SIGNOFF_FLAGS=`` in a fresh
clone of the release commit fb9107d (tag v1.0), with an empty build folder
and the pending list of that commit. Without ``--record`` the sign-off
command compares its figures with ``runs/signoff.csv`` of s4.

.. code-block:: text

   OPEN  electrical   25 of 28 items passed   (the same three taps, 1.556 ns worst)
   OPEN  drc          3 of 4 items passed     (the same six ct.1_b markers)
   PASS  record       21 of 21 items passed
   SIGNOFF OPEN illampu_bf (not signed off): 28 passed; open: drc, electrical

Every figure matched s4: the record check passed on all 21 figures, the
clock report read 4.398 / 4.373 ns at ss again, and every project check
and the views passed as in s4. The README's figures therefore stand for
the release commit.
