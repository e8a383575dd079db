.. ============================================================================
.. signoff2.rst : second whole sign-off run
.. ============================================================================

=============================
Second whole sign-off run, s2
=============================

The whole sign-off command ran on commit 565490c, the layout of run t6
(``runs/clock2.rst``), in all three modes at ss, tt and ff, in 36 minutes
with ``-j 10 --record``. Its verdict was SIGNOFF FAIL with 25 groups
passed and four failed.

.. code-block:: text

   PASS  lock, design, size, bench, structure, grid, antenna, equiv,
         placement, macros, coverage, parasitics, electrical, corners,
         gatesim, power, routing, clocks, constrained, sdc, exceptions,
         ir, mutants, rtl, goals
   FAIL  crossings    12 of 13 items passed
   FAIL  lvs          0 of 3 items passed
   FAIL  slack        69 of 72 items passed
   FAIL  drc          1 of 4 items passed
   SIGNOFF FAIL illampu_bf (not signed off): 25 passed; failed: crossings,
         drc, lvs, slack; not applicable: frozen, rebuilt, levels, faults, record

The main figures of the run are listed below.

=====================================  =========================================
Figure                                 Value
=====================================  =========================================
Setup slack ss, ais / vde / shift      +0.277 / +0.989 / +0.166 ns
Hold slack ais and vde, ss / ff        +0.413 / +0.085 ns
Hold and removal, shift, ss / ff       -0.370 / -0.116 ns (2 endpoints)
Static IR drop                         0.70 % (12.7 mV)
Power, sustained workload              197.2 mW (111.4 mW in the memories)
Clock arrival clk_core, ss             4.33 ns mean at the port registers
Line and branch coverage               98.6 % and 97.0 %
Mutants, general / control             100 % / 80 %
Placed cells                           109,514
Router violations                      0
=====================================  =========================================

Failures and their causes:

- ``lvs`` and ``drc`` (``gds/wires``, ``gds/cells``): the GDS was that of
  run t5. make had not rebuilt it, because the finish stage writes the DEF
  beside the database and make does not read the DEF's date again. The
  GDS now depends on the database (commit 4ee8655). An LVS run on the
  layout of t1 had passed every item.
- ``drc rule/npc.2``: three markers, down from 13, read on that older GDS.
- ``slack removal/shift``: presetn to both stages of the APB reset
  synchronizer, -0.370 ns at ss. In shift mode the APB tree is delayed to
  the core tree's depth, and presetn is timed from the core port
  registers. A delay cell now stands in front of each RESET_B
  (commit 4ee8655).
- ``crossings qualified/u_regs.*.held*``: a scan chain ends on
  ``u_regs.u_command.held_data``, whose crossing into scan_out[3] the
  qualified entry took ahead of the scan_out entry. That entry now comes
  first (commit 4ee8655).

The ``rtl`` group notes that 256 of 66,081 compare points rest on 20,000
random cycles rather than a proof (bits of ``u_burst.u_energy.cross_i``),
and that it compares the functional modes only. The bench group notes that
no run toggles scan_clk; the scan shift simulation of the project covers
that clock.
