.. ============================================================================
.. signoff1.rst : first whole sign-off run
.. ============================================================================

============================
First whole sign-off run, s1
============================

The whole sign-off command ran once on the routed layout of commit 03e58b2
(run r1), in all three modes at ss, tt and ff, in 35 minutes. Its verdict
was SIGNOFF FAIL. Most failing groups failed only because the list of open
items still held rows from before the layout existed; the checks under them
passed. The rest are listed below with their cause and the fix that
followed in commit 4217bad.

The report's summary lines, in the order they finished:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   OPEN  structure    5 of 6 items passed
   PASS  bench        17 of 17 items passed
   OPEN  crossings    10 of 12 items passed
   PASS  coverage     3 of 3 items passed
   OPEN  lvs          1 of 3 items passed
   OPEN  electrical   27 of 28 items passed
   OPEN  slack        69 of 72 items passed
   OPEN  constrained  25 of 26 items passed
   OPEN  clocks       19 of 21 items passed
   OPEN  mutants      1 of 2 items passed
   OPEN  drc          2 of 10 items passed
   PASS  goals        3 of 3 items passed
   OPEN  record       0 of 1 items passed

grid, equiv, placement, antenna, macros, parasitics, corners, gatesim, sdc,
exceptions, power, routing, ir and rtl each failed on one item only:
"nothing fails under the pending row".

The main figures of the run are given in the table.

================================  ==========================================
Figure                            Value
================================  ==========================================
Setup slack ss, ais/vde/shift     +0.019 / +0.792 / +0.177 ns
Hold slack, ss, ais and vde       +0.408 ns
Hold slack, ff, ais and vde       +0.115 ns
Hold slack, shift                 -1.377 ns (ss), -0.669 ns (ff), 2 endpoints
Clock arrival, clk_ais, ss        6.36 ns (limit 4.5 ns)
Port-register skew, shift         3.18 ns (limit 1.2 ns)
Static IR drop                    0.49 % (8.9 mV)
Power, workload                   197.8 mW (111.4 mW of it in the memories)
Placed cells                      111,866
Router violations                 0
================================  ==========================================

Failures and their causes:

- ``slack hold/shift``: the scan stitch ordered APB flops ahead of core
  flops, so one chain passed from ``u_regs.apb_irq`` on the early APB tree
  into a lane flop on the late core tree. Chains now run core flops first.
- ``clocks port_skew/shift``: in shift mode scan_clk reaches the APB tree
  and the core tree through their own multiplexers, 3.2 ns apart at ss. The
  clock tree stage now delays the APB tree at its root to the core tree's
  depth.
- ``constrained port_hold``: the shift-mode hold exceptions into D pins and
  at the APB outputs also cut the hold check of 117 ports. They now start at
  registers only, and the output exception is gone.
- ``electrical port_buffers``: eight APB inputs met logic without a buffer.
  Placement now buffers every port.
- ``lvs gds/cells`` and ``drc gds/cells``: 3,762 cells of four kinds had no
  layout in the GDS, since the merge deleted unused library top cells with
  all their children. It now prunes them, which keeps children in use. The
  well and local-interconnect markers of the deck (``nwell.2a``,
  ``nwell.1``, ``hvtp.1``, ``hvtp.2``, ``li.6``) were read on that broken
  GDS and must be judged again.
- ``drc m4.2``: nine spacing markers on met4 at the turned burst-state
  memory, the same place as the router's markers; ``drc npc.2``: 14
  markers beside tie cells.
- ``structure unread_input``: apb_paddr[1:0] are not decoded, as the
  register map says; they are now listed with that reason.
- ``crossings unlisted``: the last flop of each chain drives scan_out in
  the functional modes; it is now listed as a crossing with its reason.
- ``mutants``: the run used the testbench before its engine checks became
  bit-exact; 24 of 30 were caught here, 30 of 30 with the new checks.
- ``record``: runs/signoff.csv does not exist yet, since no run has been
  recorded.
