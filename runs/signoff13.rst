.. ============================================================================
.. signoff13.rst : layouts of release 1.7 and its sign-off runs
.. ============================================================================

=============================================
Layouts of release 1.7 and its sign-off runs
=============================================

Release 1.7 mends two defects of the burst detector and the first-sample
target during engine updates in the RTL of release 1.6 (commit 3774418)
and lays the base layers out again. The runs below took the flow from
that RTL to sign-off with the tool versions of ``tools/README.rst``, on
the same machine and in one session. Layout runs are ``make final`` or
``make route`` in a build folder of their own; runs with seven and with
eight threads gave equal databases wherever both were made.

1 RTL checks
============

The RTL of commits 845e62d (burst detector) and fd6d546 (beam sequencer)
passes, in the working tree:

- the locked bench, twelve runs (``signoff run --only lock,design,bench``):
  first beam 43 cycles, 512 cycles per snapshot, resume 756 cycles,
  weight write 501 cycles;
- the update cut, weight grant and configuration sampling benches, 13
  tests;
- the burst state bench (``cut_pass0``, ``ctrl_whole``) and the first
  sample bench (``update_ais``, ``update_vde``, ``hold_sweep``), which
  fail on the RTL of 6cba1c1 (release 1.6) on their own messages:
  ``cut_pass0`` on 21 lines ("reads the state from before"),
  ``ctrl_whole`` on 2 lines ("fields of two BURST_CTRL writes"),
  ``update_ais`` on 4 snapshots over 44 cycles (worst 83),
  ``update_vde`` on 17 (worst 109) and ``hold_sweep`` on 38 offsets
  ("while another pass is written");
- coverage and mutants with the five extra benches (``signoff run --only
  lock,design,bench,coverage,mutants``): lines 98.1 % and branches 96.6 %
  by the design's own bench alone, mutants 96.7 % (general) and 100 %
  (control) by that bench alone, and both checks passed with the extra
  benches.

The first sample bench on the mended RTL:

=====================================  ==============================================
Test                                   Result
=====================================  ==============================================
update_ais                             52 snapshots, 46 during the update, worst 43
                                       cycles; 21 WEIGHT_DATA writes, none to a cell
                                       of pass 0
update_vde                             65 snapshots, 57 during the update, worst 43
                                       cycles; 18 writes, one to a cell of pass 0
hold_sweep, write to cell 21 (pass 5)  no offset over 44 cycles, worst 43
hold_sweep, write to cell 16 (pass 0)  four offsets over 44 cycles, 82, 81, 80 and 79
                                       cycles, the first beats one to four cycles
                                       after the grant; every beam wholly of the old
                                       or of the new weights
=====================================  ==============================================

2 Layout runs
=============

==========  ==========================  ====================================================================
Run         Flow                        Result
==========  ==========================  ====================================================================
l4          flow of 1.6 (strips at     global routing overflowed on 14 gcell edges with timing weights and
            40 %)                       without, and 5, 6 and 3 edges after the three clearing rounds, so
                                        the stage stopped. The edges lay at the top corners of the top
                                        macro row, at the two ends of the north strip (x 793 to 800 and
                                        2,235 to 2,242 um, y 1,821 to 1,866 um), and beside the corners of
                                        the middle row (y 1,131 to 1,138 and 1,407 to 1,414 um), where cell
                                        density was 0.1 to 0.4. On the same clock tree database, 200
                                        congestion iterations of the global router left the 14 edges.
l5          north strip at 20 %         one edge (1,552.5, 1,828.5 um, the top corner beside the gap
                                        between the top row's macros) stayed through the clearing rounds,
                                        with and without timing weights
l6          north strip at 10 %         one edge with timing weights, in the west gap at the top-left
                                        corner of the lane-0 weight memory (27.6, 441.6 um); every later
                                        route read the same edge, but the router reported that those
                                        routes stored no congestion markers and that the report held an
                                        earlier route's markers. A fresh route without timing weights had
                                        none. Each global route now drops the earlier markers first.
l7          l6 without timing weights   no overflow; the stage was stopped after -8.545 ns before repair
l8          clearing rounds with        north strip at 20 %: -1.946 ns at ss after repair at global route;
            timing weights kept, and    at 10 %: -3.254 ns after the second repair, the worst path through
            up to two edges short of    a net of the engine's basis words at 1.067 pF behind a buf_4 (4.41
            one track left to detailed  ns of slew); the same database routed without timing weights read
            routing (neither kept)      -0.213 ns. Stopped by the route stage's setup check.
l9          north strip at 10 %,        -5.331 ns after repair and -2.355 ns after the second repair; the
            without timing weights      worst path through net17106, 0.519 pF behind a buf_2, from a cell
                                        in the west gap beside the lane-0 weight memory (28, 320 um) to
                                        loads above that memory (53, 515 um), routed round it. Stopped.
l10         north strip and west gaps   no overflow, -0.786 ns after repair; stopped
            at 10 %, other strips at
            40 %, without timing
            weights
l11         north strip and west gaps   no overflow with timing weights, +0.408 ns setup and +0.439 ns
            at 10 %, other strips at    hold at ss after repair at global route, 0 router violations, 0
            20 % (commit 0c3acc9)       antenna violations; ECO stage +0.354 / +0.476 ns setup / hold at
                                        ss and +0.121 ns hold at ff, with the flow's extraction; no metal
                                        hole to fill. 21,899 scan flops in 16 chains of 1,368 or 1,369.
                                        The same flow without timing weights read +0.209 ns after repair.
l12         l11 in the working tree     routed DEF equal to l11's, byte for byte
            of 0c3acc9
l13         l11 with a clkbuf_16        the layout of release 1.7: no overflow, +0.288 ns setup at ss after
            beside the pclk port        repair at global route, 0 router violations, no metal hole; ECO
            (commit 589fa27)            stage +0.153 / +0.484 ns setup / hold at ss and +0.123 ns hold at
                                        ff (flow extraction). Clock report: insertion 4.283 / 2.390 /
                                        1.582 ns in ais at ss / tt / ff (4.261 ns in vde at ss), skew
                                        0.473 / 0.334 / 0.227 ns, worst root slew 0.172 ns; it failed on
                                        l11 at 1.092 ns on the pclk wire to the register unit's scan mux.
==========  ==========================  ====================================================================

3 Run k22
=========

Run k22 is ``make gds`` and ``signoff run signoff/illampu_bf.toml -j 6
--record`` in the build folder of layout l11, in a copy of the working
tree of 0c3acc9 outside the project folder, so the lock was not compared
(N/A). It gave SIGNOFF PASS with 28 groups passed in 52 minutes:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS illampu_bf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==================================  ===========================================
Figure                              k22 (layout l11)
==================================  ===========================================
Setup, ais / vde / shift, ss        +0.481 / +0.961 / +4.335 ns
Hold, ss / tt / ff (worst mode)     +0.490 / +0.240 / +0.119 ns
Power, sustained workload           154.0 mW (clock 36.4, macros 65.4 mW)
IR drop                             0.44 %
Placed cells                        112,303
Synthesized cells                   97,858
Coverage, lines / branches          98.4 % / 96.9 %
Mutants, general / control          100 % / 100 %
Router and deck DRC                 0 / 0
==================================  ===========================================

On the same layout the mode-switch test passed 16 of 16 seeds on the
final netlist, and the project's clock report failed on the pclk wire
(1.092 ns), which layout l13 mends. CI (``.ci/run``) passed on 0c3acc9
with 31 of 31 steps in 36 minutes, beside run k22.

4 Run s18
=========

Run s18 is ``make signoff THREADS=8 CI_JOBS=10`` from a clean checkout of
commit b99a747, the release commit of 1.7, with an empty build folder.
It ran from 20:43 to 22:43 and ended with exit 0. Its final DEF equals
that of layout run l13, byte for byte, and its stitch report that of
l13. The sign-off command gave:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        72 of 72 items passed
   PASS  electrical   28 of 28 items passed
   PASS  clocks       21 of 21 items passed
   PASS  drc          3 of 3 items passed, 2535 s
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS illampu_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   figures: setup_slack_ns=0.352228 hold_slack_ns=0.121806 power_mw=154.051 synth_cells=97858

==========================================  =================================================
Figure                                      s18
==========================================  =================================================
Setup, ais / vde / shift, ss                +0.352 / +0.972 / +4.531 ns
Hold, ss / tt / ff (worst mode)             +0.506 / +0.236 / +0.122 ns
Power, sustained workload                   154.1 mW (clock 36.4, memories 65.4 mW)
IR drop                                     0.44 %
Placed cells                                111,965
Coverage, lines / branches                  98.4 % / 96.9 %
Mutants, general / control                  100 % / 100 %
Router and deck DRC, LVS                    0 / 0, clean
Clock insertion, ss / tt / ff (ais)         4.283 / 2.390 / 1.582 ns (vde 4.261 ns at ss)
Skew, ss / tt / ff                          0.473 / 0.334 / 0.227 ns
Timing models against the final netlist     within 10 ps, every port group of every model
Hand-off SDC and SPEF against sign-off      within 0.9 ps in every mode at ss and ff
SRAM input slew, every mode, ss             addr 0.392, din0 0.378, csb0 and web0 0.348 ns
Mode-switch test, RTL and final netlist     16 of 16 seeds each; resume 687 to 740 and 1,412
                                            to 1,451 cycles; shortest phase 4.340 ns;
                                            155,100 samples, 11,684 descriptors, 224 plan
                                            words, 0 model errors
Extra benches                               every test passes on the RTL, the synthesized
                                            and the final netlist, and fails on its earlier
                                            RTL on its own message
==========================================  =================================================

Every project check of ``make signoff`` passed; no line "signoff: ...
failed" was printed. CI (``.ci/run``) passed on b99a747 with 31 of 31
steps in 34 minutes in a fresh clone with an empty HOME, beside s18.
Release 1.7 is signed off at b99a747.


5 Run s19
=========

Run s19 is ``make signoff THREADS=8 CI_JOBS=10`` from a clean checkout of
commit 305e72a, which adds the grid search bench to release 1.7 and
changes no RTL, constraint or flow file, with an empty build folder. It
ran from 12:49 to 15:04, beside CI on the same commit, and ended with
exit 0; no project check printed a "signoff: ... failed" line. Its final
DEF equals that of the working-tree build of the same commit, byte for
byte. The sign-off command gave SIGNOFF PASS with the 29 groups of s18
and the same figures:

.. code-block:: text

   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed, 2978 s
   PASS  lvs          10 of 10 items passed
   SIGNOFF PASS illampu_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   figures: setup_slack_ns=0.35223 hold_slack_ns=0.12181 power_mw=154.05 synth_cells=97858

``runs/signoff.csv`` as s19 recorded it equals that of s18. The clock
report (4.283 ns insertion and 0.473 ns skew in ais at ss), the SRAM
slew table (addr0 0.392 ns, din0 0.378 ns, csb0 and web0 0.348 ns) and
the mode-switch test (16 of 16 seeds on the RTL and the final netlist)
read as in s18. The grid search bench in s19:

.. code-block:: text

   grid_search_rtl_cell_below BENCH PASS                       exit 0    0.9 s
   grid_search_bad_cell_below BENCH FAIL                       exit 1 (must fail)
   grid_search_bad_cell_below 1 lines with "where the engine model finds"
   grid_search_netlist_cell_below BENCH PASS                       exit 0   21.4 s   (synthesized)
   grid_search_netlist_cell_below BENCH PASS                       exit 0   27.7 s   (final)

On the changed RTL the bench reads:

.. code-block:: text

   ERROR: CLUSTER_COUNT reads 3 clusters where the engine model finds 2, which keeps cell 8, above the peak in cell 24, out of the maxima
   INFO: CLUSTER_2 reads u 0.09250 v -0.68564
   ERROR: 86 probe beams differ from the engine model's weights

CI (``.ci/run``) passed on 305e72a with 34 of 34 steps in 42 minutes in
a fresh clone with an empty HOME, beside s19.
