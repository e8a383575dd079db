.. ============================================================================
.. signoff11.rst : whole sign-off runs s12, s14 and s15, release 1.5
.. ============================================================================

====================================================
Whole sign-off runs s12, s14 and s15, release 1.5
====================================================

Runs s12 (commit e786a00), s14 (commit d73c77a) and s15 (commit
e0e344f) are ``make signoff
THREADS=8 CI_JOBS=10`` in a fresh clone with an empty build folder.
Each built the base layers again from the sources of release 1.4 (commit
b130039), checked their final DEF against that of run s11, applied the
metal-only patch of STATUS[6] (``runs/metal1.rst``), wrote the GDS, ran
the sign-off command with ``--record`` and then the project's own checks
and the hand-off views. The layout of s14 is that of s12: the commits
between them change the update cut bench, the order of the make targets
and the route check's marker count, none of which reaches a layout
stage.

1 Run s12
=========

The sign-off command gave SIGNOFF FAIL with 25 groups passed.

.. code-block:: text

   ERROR size         files.synth: there is no file build/illampu_bf/synth/illampu_bf.v
   ERROR equiv        files.synth: there is no file build/illampu_bf/synth/illampu_bf.v
   ERROR coverage     run test=flag of update_cut_tb does not pass: BENCH FAIL, after: INFO: test flag, 0 errors
   ERROR mutants      with no mutant on, run test=flag of update_cut_tb does not pass ...
   ERROR gatesim      files.synth: there is no file build/illampu_bf/synth/illampu_bf.v
   SIGNOFF FAIL illampu_bf (not signed off): 25 passed; failed: coverage, mutants, gatesim, size, equiv

The patched layout no longer needs the synthesized netlist, so ``make
signoff`` did not build it; it now does. The update cut bench printed
BENCH PASS, and the simulation then went on past ``$finish`` to the end
of the time step and printed BENCH FAIL as well; the bench now has one
branch for each verdict. Of the project's checks, the route check found
no router marker count in the final database, which is read from the
spliced DEF and so carries no markers (the route stage now hands its
count on, checked at 0), and the netlist-name fault case of the
floorplan reader found no floorplan rule, since release 1.5 takes the
floorplan from release 1.4 (the case now builds the base stages from the
checkout). Every other project check that ran passed, the timing models
among them (VIEWS COMPARE PASS, within 9 ps), and the run was stopped in
its path comparison, which s14 repeats.

2 Run s14
=========

The sign-off command gave SIGNOFF PASS with 30 groups passed, the
frozen group among them, which release 1.4 had as not applicable.

.. code-block:: text

   PASS  lock, design, size, structure, bench, grid, antenna, crossings,
         equiv, coverage, macros, frozen, placement, parasitics,
         electrical, slack, corners, gatesim, power, constrained, clocks,
         exceptions, sdc, ir, routing, mutants, rtl, lvs, drc, goals
   N/A   rebuilt, levels, faults, record
   SIGNOFF PASS illampu_bf: 30 passed; not applicable: rebuilt, levels, faults, record
   base-check: final DEF of the base equals that of release 1.4 (a2cb6126...0241b0)

The frozen group compares the final DEF with the base's, which equals
that of run s11:

.. code-block:: text

   PASS  frozen       11 of 11 items passed
         note: clock_tree: frozen.except allows 3 changes
   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33

The table gives the main figures beside those of run s11, release 1.4.
``runs/signoff.csv`` holds those of s14.

==================================  ==============================  ==============================
Figure                              s11, release 1.4                s14, release 1.5
==================================  ==============================  ==============================
Power, workload at tt               144.66 mW                       144.70 mW
Setup, ais / vde / shift at ss      +0.249 / +1.285 / +5.635 ns     +0.249 / +1.286 / +5.635 ns
Setup, ais / vde / shift at ff      +2.772 / +3.227 / +7.698 ns     the same
Hold, ais and vde, ss / tt / ff     +0.447 / +0.245 / +0.121 ns     +0.446 / +0.245 / +0.121 ns
Hold, shift, ss / tt / ff           +0.446 / +0.264 / +0.137 ns     +0.446 / +0.196 / +0.101 ns
clk_core insertion, ss, ais / vde   4.269 / 4.245 ns                the same
clk_core skew, ss / tt / ff         0.418 / 0.293 / 0.222 ns        0.419 / 0.293 / 0.222 ns
Synthesized cells                   97,632                          97,655
Cells of the final layout           110,996 in the netlist          the same cells, 15 spares used
Wire length                         6.085 m                         6.087 m
Coverage, lines / branches          98.7 / 97.0 %                   98.7 / 97.1 %
Mutants, general / control          100 / 100 %                     100 / 95 %
IR drop, worst rail                 0.44 %                          0.44 %
LVS, deck DRC, router markers       clean, clean, 0                 clean, clean, 0
==================================  ==============================  ==============================

The control mutant that survives is ``read_en_q`` of the lane, which no
reset clears (``bf_lane.sv``), outside the patch; the update cut bench
catches the mutant of ``status_valid`` in the STATUS[6] term, which the
locked bench alone misses. The rtl group rests 256 of 66,135 compare
points on random cycles; ``make equiv-final`` proves the final netlist
equal to the RTL.

The project's own checks ran after the command, and every one passed;
make ended with exit 0 after 128 minutes:

- base-check, the floorplan check and its eight fault cases, the wiring
  check (33 changed nets, the patch's 33) and its ten fault cases, the
  route check (0 markers, no antenna, every net routed) and its fault
  cases;
- scan shift through all 16 chains and its fault run, the scan-enable
  trace and its fault cases, ``make equiv`` and ``make equiv-final``
  (EQUIVALENT, exit 0), and the netlist-name fault cases;
- the mode-switch test on the RTL (16 of 16 seeds, STATUS[6] checked),
  the four-state reset, the simulation fault cases, the update cut bench
  on the RTL and its runs on the RTL of release 1.4, which failed as
  they must;
- the clock reports of the base and the patched layout in both plans at
  ss, tt and ff (``runs/metal1.rst``, section 3);
- the hand-off views, their comparison with the netlist (VIEWS COMPARE
  PASS, every port group within 9 ps, and its fault case) and their
  read-back with its fault cases;
- the path comparison of the hand-off constraints and parasitics with
  sign-off, within 2.4 ps in every mode at ss and ff.

The mode-switch test on the final netlist passed 16 of 16 seeds, with
STATUS[6] checked after every switch, the four-state reset passed on the
final netlist, and the update cut bench passed both runs on the
synthesized and on the final netlist.

3 Run s15
=========

Run s15 repeats the whole sign-off on commit e0e344f, the release commit
of 1.5. Between d73c77a and e0e344f the design, constraints, limits and
layout stages are unchanged: the commits add the floorplan checks'
prerequisite on the SRAM LEF, the record targets ``patch-record`` and
``patch-paths`` (now the last steps of ``make signoff``), the free disk
report of ``.ci/run``, the clock_insertion row's text and the records.

.. code-block:: text

   SIGNOFF PASS illampu_bf: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       11 of 11 items passed, 801 s
   base-check: final DEF of the base equals that of release 1.4 (a2cb6126...0241b0)

Its final DEF equals that of s14 and s12 byte for byte (digest
b377ccc2...), and every figure of ``runs/signoff.csv`` is that of s14
(power 144.70 mW, setup +0.249 ns, hold +0.101 ns). Every project check
passed and make ended with exit 0 after 128 minutes: base-check, the
floorplan, wiring (33 changed nets, the patch's 33) and route checks with
their fault cases, scan shift through 16 chains, the scan-enable trace,
``make equiv`` and ``equiv-final`` (EQUIVALENT, exit 0), the
netlist-name fault cases, the mode-switch test on the RTL and the final
netlist (16 of 16 seeds each, STATUS[6] checked), the four-state reset on
both, the update cut bench on the RTL, the synthesized and the final
netlists and its failing runs on the RTL of release 1.4, the clock
reports (4.269 ns at ``u_burst.read_address[6]``), the views with their
comparison (every port group within 9 ps) and read-back, the path
comparison (within 2.4 ps at ss and ff), and the record targets, whose
tables and paths equal those of run q1 (``runs/metal1.rst``).
