.. ============================================================================
.. mode_switch.rst : mode-switch results for hand-off
.. ============================================================================

===================
Mode-switch results
===================

The mode-switch test runs the block with a channelizer model on the west
link, a demodulator model on the east link and an APB master, switches the
plan from AIS to VDE and back while beams are streaming, and probes
clk_core at the output of the core scan multiplexer. It fails on a high or
low phase under 4.34 ns, on beams that resume later than 4,000 cycles after
the first edge of the new clock, on beats or words that the partners and
the core count differently or a word taken twice, and on a leg enable
change that meets a core clock edge too closely (section 8.5 of the
specification). Both runs below passed on commit 4311203, whose RTL is that
of 7698ed0. The netlist run used the final netlist of the layout of
7698ed0 (run t9, signed in s3), whose layout inputs are unchanged at
4311203.

.. code-block:: text

   make mode-switch-rtl
   mode_switch_rtl          MODE SWITCH PASS                 exit 0    0.3 s

   make mode-switch-netlist NETLIST=build/illampu_bf/final/illampu_bf.v
   mode_switch_netlist      MODE SWITCH PASS                 exit 0    9.5 s

Switch points
=============

Each switch is requested after five more snapshots of the running plan. The test
waits twelve cycles after a snapshot's first beat, stalls the east link
until a beam word of that snapshot is offered, and then writes CTRL. The
report shows the same point in both directions, and in both runs.

.. code-block:: text

   FIGURE request_beat_vde 32 of 32, west valid 0 ready 1, east valid 1 ready 0
   FIGURE request_beat_ais 32 of 32, west valid 0 ready 1, east valid 1 ready 0

The request therefore finds all 32 beats of the snapshot taken, the west
link idle with ``chn_ready`` high, and a beam word held on the east link
with ``dmd_ready`` low. The stall lasts 400 clk_ais cycles after the
write, so the core closes both links with that word still offered, and the
plan outputs change only after the word is taken and the egress is empty.
The channelizer model changes its clock 37 cycles after it sees
``chn_plan`` and acknowledges 11 cycles later. The demodulator model
changes after 5 cycles and acknowledges 60 cycles later, so
``dmd_plan_ack`` is the later acknowledge in both directions.

No switch in this test is requested while a snapshot is partly received
on the west link, so the drop of a partial snapshot (section 8.2, step 5)
is not exercised here.

Results
=======

The table gives the figures of each direction. The phases count from the
CTRL write to the STATUS read that ends the switch, and the stop is the
longest low phase in that time. Cycles count edges of the new clock from
its first edge. The RTL and the netlist gave the same figures.

=====================================  ==================  ==================  ==========
Figure                                 AIS to VDE          VDE to AIS          Limit
=====================================  ==================  ==================  ==========
Shortest high phase (ns)               4.340               4.340               >= 4.34
Shortest low phase (ns)                4.340               4.340               >= 4.34
Stop, longest low phase (ns)           32.589              29.824              none
High phases before and after the stop  4.340, 4.883        4.883, 4.340        >= 4.34
Links reopen (cycles)                  644                 644                 none
First beam sample (cycles)             687                 739                 <= 4,000
=====================================  ==================  ==================  ==========

Outside the switches the shortest phases are 4.340 ns high and low, and
the run as a whole gives the same. The RTL counts the 640 cycles of
section 8.2 from the cycle in which the control unit sees the new clock
through its synchronizer, so the links reopen 644 cycles after the first
new edge. ``ais_on`` changed three times and
``vde_on`` twice, and each change kept one clk_ais period clear of other
core edges. The words on both links matched between the partners and the
core (608 beats, 820 words), and the last epoch gave all 384 samples of
its eight snapshots.

.. code-block:: text

   FIGURE phases_to_vde_ns shortest high 4.340 low 4.340, longest low 32.589 between highs of 4.340 and 4.883
   FIGURE phases_to_ais_ns shortest high 4.340 low 4.340, longest low 29.824 between highs of 4.883 and 4.340
   FIGURE resume_cycles_vde 687
   FIGURE resume_cycles_ais 739
   FIGURE leg_enable_changes ais_on 3 vde_on 2

The must-fail runs of ``make sim-fault-checks`` failed as they should,
among them the new one that asks for a 20 ns window around each enable
change.

.. code-block:: text

   mode_switch_resume_limit MODE SWITCH FAIL: 2 errors       exit 1 (must fail)
   mode_switch_ack_first    MODE SWITCH FAIL: 5 errors       exit 1 (must fail)
   mode_switch_phase_limit  MODE SWITCH FAIL: 28364 errors   exit 1 (must fail)
   mode_switch_enable_quiet MODE SWITCH FAIL: 8 errors       exit 1 (must fail)
   reset_x_skip_reset       RESET X FAIL: 602715 errors      exit 1 (must fail)

What the figures rest on
========================

Both runs are in zero delay. The netlist runs with the kit's cell models
and no timing, so its phases are those of the leg clocks at the
multiplexer output, without the rise and fall skew of the cells, which
the pulse-width check of sign-off covers. The memories are the testbench's
behavioural model, which reads and writes on the falling edge as the macro
does. No figure here rests on the memory's typical-only timing view, so
none is marked as an estimate.

Not run: a timing simulation with back-annotated delays, seeds other than
1, and a switch requested in mid-snapshot on the west link.
