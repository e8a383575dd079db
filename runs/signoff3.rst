.. ============================================================================
.. signoff3.rst : third whole sign-off run
.. ============================================================================

============================
Third whole sign-off run, s3
============================

The whole sign-off command ran on commit 7698ed0, the layout of run t9, in all
three modes at ss, tt and ff, in 39 minutes with ``-j 10 --record``. Its
verdict was SIGNOFF PASS. The project's own clock report still fails the
insertion limit (4.63 ns against 4.5 ns at ss), so the design is not
signed off.

.. code-block:: text

   PASS  lock, design, size, bench (18 of 18), structure, crossings (13 of 13),
         equiv, antenna, grid, coverage, parasitics, electrical (28 of 28),
         slack (72 of 72), corners, placement, macros, gatesim, power, clocks,
         constrained, exceptions, sdc, routing, ir, mutants, rtl, lvs (10 of 10),
         drc, goals
   N/A   frozen, rebuilt, levels, faults
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS illampu_bf: 29 passed; not applicable: frozen, rebuilt, levels,
         faults, record

Its main figures are listed below, beside those of s2.

=====================================  ======================  ======================
Figure                                 s2 (565490c)            s3 (7698ed0)
=====================================  ======================  ======================
Setup slack ss, ais / vde / shift      +0.277 / +0.989 /       +0.178 / +0.868 /
                                       +0.166 ns               +4.433 ns
Hold slack ss, ais / shift             +0.413 / -0.370 ns      +0.463 / +0.429 ns
Hold slack ff, every mode              +0.085 ns (ais, vde)    +0.082 ns
Static IR drop                         0.70 %                  0.70 % (12.7 mV)
Power, sustained workload              197.2 mW                197.3 mW
Line and branch coverage               98.6 % / 97.0 %         98.7 % / 97.0 %
Mutants, general / control             100 % / 80 %            100 % / 100 %
Placed cells                           109,514                 109,769
Deck DRC / LVS                         stale GDS               0 / clean
Router violations                      0                       0
=====================================  ======================  ======================

The fixes between the two runs were the delay cells in front of the APB
reset synchronizer (removal in shift mode), the scan_out crossing entry
ahead of the qualified one, the GDS rebuilt with the final database, a
buffer on the test enable of each root-side clock gate (SCE slew 1.568 ns
on the layout of 4ee8655), the rst_n bound into the mux legs in shift
mode, plain fill beside and2_0 and o21ai_0 (three npc.2 markers on the
layout of 4ee8655), and the bench checks that catch the four control
mutants that had survived.

The project's own checks on the same layout:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Clock report, ais and vde, ss          insertion 4.63 / 4.62 ns (limit 4.5), FAIL;
                                       skew 0.47 ns (limit 0.6)
Clock report, tt / ff                  2.59 / 1.78 ns, skew 0.31 / 0.23 ns, pass
Floorplan check                        0 failed
Route check                            0 failures
Scan shift, 16 chains                  pass; broken chain fails as it must
Equivalence, synthesized, placed and   equivalent (exit 0)
final netlists
Mode switch, RTL and final netlist     pass; shortest phase 4.340 ns, resume
                                       687 / 739 cycles
Four-state reset                       pass
Checks on bad inputs                   all four fail as they must
=====================================  ==========================================

A clean clone ran ``.ci/run`` with an empty HOME at four threads in
18 minutes: 12 steps passed, none failed, and its layout matched this one
(ECO slack +0.210 ns at ss, taps 4.114 to 4.523 ns).
