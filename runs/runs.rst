.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, with the commit of the
sources it read. Timing is setup at ss (1.60 V, 100 C) with 5 % OCV on
estimated wires and ideal clocks, unless the stage says otherwise. Hold,
overflow and DRC are given once a stage measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - Synth cells
     - Placed cells
     - WNS ais / vde (ns)
     - TNS ais (ns)
     - Hold
     - Overflow
     - DRC
     - Std cell area (mm2)
     - Record
   * - p1
     - 105e174 + units in progress
     - 8
     - placement
     - 136,963
     - 153,656
     - -11.02 / -9.97
     - -39,231
     - not run
     - not routable (estimate)
     - not run
     - not recorded
     - lanes.rst
   * - p2
     - 7343802 + units in progress
     - 8
     - placement
     - 142,968
     - 189,450
     - -5.94 / -5.39
     - -9,628
     - not run
     - 23 % of die over capacity (estimate)
     - not run
     - not recorded
     - lanes.rst
   * - p3
     - efaa530 + units in progress
     - 8
     - placement
     - 127,298
     - 178,764
     - -5.86 / -5.41
     - -1,051
     - not run
     - 28 % of die over capacity (estimate)
     - not run
     - not recorded
     - lanes.rst
   * - p4
     - 78224b5
     - 8
     - placement
     - 130,679
     - 143,195
     - -3.17 / -2.72
     - -79
     - not run
     - not routable (estimate)
     - not run
     - 1.54
     - lanes.rst
   * - p5
     - 3f95c50
     - 3
     - placement
     - 97,270
     - 104,735
     - -1.12 / -0.66
     - -49
     - not run
     - 4,624 tracks in an earlier global route of this floorplan
     - not run
     - 1.20
     - floorplan3.rst
   * - r1
     - 03e58b2
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - see route1.rst
     - +0.012 / see whole-run record
     - 0
     - +0.418 (ss), +0.120 (ff)
     - 0 gcell edges
     - 117 (supply straps at the turned memory)
     - see route1.rst
     - route1.rst
