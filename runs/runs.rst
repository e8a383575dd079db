.. ============================================================================
.. runs.rst : table of layout runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, with the commit of the
sources it read. The main figures of the last whole sign-off run are kept in
``signoff.csv``, which ``signoff run --record`` writes. Timing is setup at ss (1.60 V, 100 C) with 5 % OCV on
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
   * - s1
     - 03e58b2
     - 3
     - whole sign-off on r1
     - 97,062
     - see route1.rst
     - +0.019 / +0.792 (signoff)
     - 0
     - +0.408 (ss), +0.115 (ff); shift -1.377
     - 0 gcell edges
     - deck DRC on a GDS without 3,762 cells
     - see signoff1.rst
     - signoff1.rst
   * - t1
     - e00f902 + grid and scan head changes
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - not counted
     - +0.027 / not run (ECO, extracted)
     - 0
     - +0.384 (ss), +0.116 (ff)
     - 0 gcell edges
     - 0 router markers; LVS passed
     - not counted
     - clock2.rst
   * - t2
     - e00f902 + trunk changes
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - not counted
     - +0.158 / not run (ECO)
     - 0
     - +0.382 (ss), +0.032 (ff)
     - 0 gcell edges
     - 0 router markers
     - not counted
     - clock2.rst
   * - t3
     - e00f902 + trunk changes
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - not counted
     - +0.122 / not run (ECO)
     - 0
     - +0.376 (ss), +0.118 (ff)
     - 0 gcell edges
     - 0 router markers
     - not counted
     - clock2.rst
   * - t4
     - e00f902 + trunk changes
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - not counted
     - +0.380 / not run (ECO)
     - 0
     - +0.222 (ss), +0.015 (ff)
     - 0 gcell edges
     - 0 router markers
     - not counted
     - clock2.rst
   * - t5
     - e00f902 + trunk changes
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - not counted
     - +0.304 / not run (ECO)
     - 0
     - +0.428 (ss), +0.126 (ff)
     - 0 gcell edges
     - 0 router markers
     - not counted
     - clock2.rst
   * - t6
     - fea309f
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - 109,291 (without fill and taps)
     - +0.318 / not run (ECO)
     - 0
     - +0.428 (ss), +0.126 (ff)
     - 0 gcell edges
     - 0 router markers
     - 1.21 (at the clock stage)
     - clock2.rst
   * - s2
     - 565490c (layout of t6)
     - 3
     - whole sign-off on t6
     - 97,062
     - 109,291
     - see signoff2.rst
     - 0
     - see signoff2.rst
     - 0 gcell edges
     - see signoff2.rst
     - 1.21
     - signoff2.rst
   * - t7
     - 4ee8655
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - not counted
     - +0.148 / not run (ECO)
     - 0
     - +0.338 (ss), +0.126 (ff)
     - 0 gcell edges
     - 3 npc.2 (deck)
     - not counted
     - signoff3.rst
   * - t8
     - e44de34
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - not counted
     - +0.210 / not run (ECO)
     - 0
     - +0.427 (ss), +0.101 (ff)
     - 0 gcell edges
     - 0 router markers
     - not counted
     - signoff3.rst
   * - t9
     - 0d6f754
     - 3
     - detailed route, ECO, fill, GDS
     - 97,062
     - 109,769
     - +0.210 / not run (ECO)
     - 0
     - +0.427 (ss), +0.101 (ff)
     - 0 gcell edges
     - 0 router markers
     - 1.23
     - signoff3.rst
   * - s3
     - 7698ed0 (layout of t9)
     - 3
     - whole sign-off on t9
     - 97,053 (sign-off count)
     - 109,769
     - +0.178 / +0.868
     - 0
     - +0.463 (ss), +0.082 (ff)
     - 0 gcell edges
     - 0 (deck), 0 (router)
     - 1.23
     - signoff3.rst
   * - v1
     - 5996cfe (layout of t9)
     - 3
     - hand-off views and their read-back
     - not counted
     - not counted
     - +0.039 / +0.854 (hand-off SPEF)
     - 0
     - +0.461 (ss), +0.093 (ff)
     - not run
     - not run
     - not counted
     - views.rst
   * - m0
     - a5ece37 (rebuilt for m1)
     - 3
     - detailed route, ECO, GDS
     - 97,062
     - not counted
     - +0.081 / not run (ECO)
     - 0
     - +0.485 (ss), +0.117 (ff)
     - 0 gcell edges
     - 0 router markers
     - not counted
     - mux1.rst
   * - m1
     - 3099cf0
     - 3
     - detailed route, ECO, GDS
     - 97,628
     - not counted
     - -1.071 / not run (ECO)
     - -147.7
     - -0.044 (ss), -0.072 (ff)
     - 0 gcell edges
     - 0 router markers
     - not counted
     - mux1.rst
   * - k1
     - 6e411a7 and ECO changes
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - +0.077 (platform rules; sign-off -0.092)
     - 0
     - +0.469 (ss), +0.126 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k2
     - a5ece37
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - +0.081 / not run (ECO)
     - 0
     - +0.485 (ss), +0.117 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k3
     - a5ece37 and branch repeaters
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - +0.047 / not run (ECO)
     - 0
     - +0.499 (ss), +0.109 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k4
     - a5ece37 and gate clones
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - +0.055 / not run (ECO)
     - 0
     - +0.370 (ss), +0.084 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k5
     - a5ece37 and wide trunk wires
     - 3
     - detailed route, ECO
     - not counted
     - not counted
     - -0.234 / not run (ECO)
     - -0.533
     - +0.417 (ss), +0.075 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k6
     - a5ece37 and two taps a branch
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - -0.495 / not run (ECO)
     - -24.836
     - -0.004 (ss), -0.049 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k7
     - a5ece37 and ECO step rule
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - -0.013 / not run (ECO)
     - -0.013
     - +0.350 (ss), +0.046 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k8
     - a604e2e
     - 3
     - detailed route, ECO, GDS, slack and electrical
     - not counted
     - not counted
     - +0.234 (sign-off)
     - 0
     - +0.063 (sign-off)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k9
     - a604e2e and one tap a gated branch
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - +0.192 / not run (ECO)
     - 0
     - +0.156 (ss), +0.033 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k10
     - 40b07a4 and far-end guard
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - +0.352 / not run (ECO)
     - 0
     - +0.438 (ss), +0.134 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k11
     - 40b07a4 and far-end cut model
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - +0.221 / not run (ECO)
     - 0
     - +0.438 (ss), +0.134 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k12
     - fb8f348
     - 3
     - detailed route, ECO, GDS, slack and electrical
     - not counted
     - not counted
     - +0.071 (ECO); sign-off: shift removal -0.102
     - 0
     - +0.493 (ss), +0.126 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k13
     - fb8f348 and three ECO rounds
     - 3
     - detailed route, ECO, GDS, slack and electrical
     - not counted
     - not counted
     - +0.045 (sign-off)
     - 0
     - -0.012 (sign-off, shift, ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k14
     - k13 and APB target at the clock tree
     - 3
     - global route
     - not counted
     - not counted
     - -0.247 at global route
     - -0.247 (global route)
     - +0.449 (ss), +0.124 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k15
     - da2cad2
     - 3
     - detailed route, ECO, GDS, slack and electrical
     - not counted
     - not counted
     - +0.041 (sign-off)
     - 0
     - +0.042 (sign-off)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k16
     - da2cad2 and split slow taps
     - 3
     - detailed route, ECO, GDS
     - not counted
     - not counted
     - +0.029 / not run (ECO)
     - 0
     - +0.491 (ss), +0.124 (ff)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k17
     - da2cad2 and one SRAM tap a branch
     - 3
     - global route
     - not counted
     - not counted
     - -1.957 (global route)
     - -9.109
     - +0.348 (ss), +0.126 (ff)
     - 0 gcell edges
     - not run
     - not counted
     - clock3.rst
   * - k18
     - da2cad2 and two SRAM taps a branch
     - 3
     - detailed route, ECO, GDS, slack and electrical
     - not counted
     - not counted
     - +0.309 (sign-off)
     - 0
     - +0.077 (sign-off)
     - not recorded
     - not recorded
     - not counted
     - clock3.rst
   * - k19
     - k18 and far-branch buffers
     - 3
     - global route
     - not counted
     - not counted
     - not reached
     - not reached
     - not reached
     - 1 gcell edge
     - not run
     - not counted
     - clock3.rst
   * - s4
     - da2cad2 (layout of k15)
     - 3
     - whole sign-off from a clean checkout
     - 97,619
     - 109,845
     - +0.041 / +0.498
     - 0
     - +0.314 (ss), +0.042 (ff)
     - 0 gcell edges
     - 6 (deck), 0 (router)
     - 1.23
     - signoff4.rst
   * - s5
     - fb9107d (v1.0, layout of k15)
     - 3
     - whole sign-off from a clean checkout, release
     - 97,619
     - 109,845
     - +0.041 / +0.498
     - 0
     - +0.314 (ss), +0.042 (ff)
     - 0 gcell edges
     - 6 (deck), 0 (router)
     - 1.23
     - signoff4.rst
   * - s6
     - b851ab0 (layout of f088678)
     - 3
     - whole sign-off from a clean checkout, SIGNOFF FAIL (netlist names)
     - 97,619
     - 110,017
     - +0.091 / +0.565
     - 0
     - +0.214 (ss), +0.044 (ff)
     - 0 gcell edges
     - 0 (deck), 0 (router)
     - 1.23
     - signoff6.rst
   * - s7
     - 940bc1c
     - 3
     - whole sign-off from a clean checkout, SIGNOFF PASS
     - 97,619
     - 110,016
     - +0.108 / +0.565
     - 0
     - +0.214 (ss), +0.044 (ff)
     - 0 gcell edges
     - 0 (deck), 0 (router)
     - 1.23
     - signoff6.rst
   * - s8
     - 67d4c12
     - 3
     - whole sign-off from a clean checkout, SIGNOFF PASS, views read back (v2); release 1.1
     - 97,619
     - 110,016
     - +0.108 / +0.565
     - 0
     - +0.214 (ss), +0.044 (ff)
     - 0 gcell edges
     - 0 (deck), 0 (router)
     - 1.23
     - signoff7.rst, views.rst
   * - s9
     - 5224629
     - 3
     - whole sign-off from a clean checkout, SIGNOFF PASS, power 141.4 mW with gated memory ports, views read back (v3); release 1.2
     - 97,632
     - 109,403
     - +0.177 / +0.633
     - 0
     - +0.453 (ss), +0.053 (ff)
     - 0 gcell edges
     - 0 (deck), 0 (router)
     - 1.22
     - signoff8.rst, power2.rst, views.rst
   * - v4
     - 451c8cc on the layout of 5224629 (s9)
     - 3
     - hand-off views rebuilt, read back and compared; SPEF equal to sign-off's, port groups within 4.3 ps of sign-off; release 1.3
     - 97,632
     - 109,403
     - +0.173 / +0.628 (hand-off reading)
     - 0
     - +0.453 (ss), +0.050 (ff, shift)
     - not rerun
     - not rerun
     - 1.22
     - views.rst
   * - c1
     - working state after 79cc832
     - 3
     - final layout, clock report ais ss
     - 97,632
     - not read
     - +0.04 (ECO stage) / not read
     - 0
     - not recorded
     - 0 gcell edges
     - not read
     - not read
     - clock4.rst
   * - c2
     - working state after 79cc832
     - 3
     - final layout, clock report ais ss
     - 97,632
     - not read
     - +0.050 (ECO stage) / not read
     - 0
     - +0.368 (ss), +0.115 (ff)
     - 0 gcell edges
     - not read
     - not read
     - clock4.rst
   * - c3
     - working state after 79cc832
     - 3
     - final layout, no clock report
     - 97,632
     - not read
     - +0.146 (ECO stage) / not read
     - 0
     - +0.413 (ss), +0.128 (ff)
     - 0 gcell edges
     - not read
     - not read
     - clock4.rst
   * - c4
     - working state after 79cc832
     - 3
     - final layout, clock report ais ss
     - 97,632
     - not read
     - +0.061 (ECO stage) / not read
     - 0
     - +0.357 (ss), +0.110 (ff)
     - 0 gcell edges
     - 0 (router)
     - not read
     - clock4.rst
   * - c5
     - working state after 79cc832
     - 3
     - global route, overflow after the second repair
     - 97,632
     - not read
     - -1.510 (global route) / not read
     - -6.537
     - +0.317 (ss), +0.123 (ff)
     - 2 gcell edges
     - not run
     - not read
     - clock4.rst
   * - c6
     - working state after 79cc832
     - 3
     - final layout, sign-off slack and electrical groups
     - 97,632
     - not read
     - +0.063 (ECO stage) / not read
     - 0
     - +0.456 (ss), +0.132 (ff)
     - 0 gcell edges
     - 0 (router)
     - not read
     - clock4.rst
   * - c7
     - working state after 79cc832
     - 3
     - clock tree, stopped
     - 97,632
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - clock4.rst
   * - c8
     - working state after 79cc832
     - 3
     - final layout, sign-off groups, electrical failed on one net
     - 97,632
     - not read
     - +0.258 / +1.000 (sign-off)
     - 0
     - +0.444 (ss), +0.124 (ff)
     - 0 gcell edges
     - 0 (router)
     - not read
     - clock4.rst
   * - c9
     - working state after 79cc832
     - 3
     - ECO stage, stopped in its last round
     - 97,632
     - not read
     - not read
     - not read
     - not read
     - 0 gcell edges
     - not read
     - not read
     - clock4.rst
   * - c10
     - 24f7bd1
     - 3
     - final layout, sign-off groups clocks, electrical, slack, structure, equiv, crossings, constrained
     - 97,632
     - not read
     - +0.258 / +1.000 (sign-off)
     - 0
     - +0.444 (ss), +0.124 (ff)
     - 0 gcell edges
     - 0 (router)
     - not read
     - clock4.rst
   * - c11
     - working state after 6add609
     - 3
     - global route, overflow after the second repair
     - 97,632
     - not read
     - -1.096 (global route) / not read
     - -8.576
     - +0.335 (ss), +0.128 (ff)
     - 2 gcell edges
     - not run
     - not read
     - clock4.rst
   * - c12
     - 4d87135
     - 3
     - final layout, sign-off groups power, clocks, electrical, slack, ir; power 144.66 mW
     - 97,632
     - not read
     - +0.249 / +1.285 (sign-off)
     - 0
     - +0.447 (ss), +0.121 (ff)
     - 0 gcell edges
     - 0 (router)
     - not read
     - clock4.rst
   * - c13
     - 4d87135 with late leaves kept (guard 0.03 ns)
     - 3
     - final layout and clock report; insertion 4.261 ns in ais at ss, not kept
     - 97,632
     - not read
     - not read
     - not read
     - not read
     - 0 gcell edges
     - not read
     - not read
     - clock4.rst
   * - c14
     - 4d87135 with late leaves kept (guard 0.12 ns)
     - 3
     - final layout and clock report; insertion 4.264 ns in ais at ss, not kept
     - 97,632
     - not read
     - not read
     - not read
     - not read
     - 0 gcell edges
     - not read
     - not read
     - clock4.rst
   * - s10
     - 1b1df06
     - 3
     - whole sign-off from a clean checkout, SIGNOFF PASS at 144.7 mW; views v5; model comparison missed east_in hold by 49 to 56 ps at ss; release 1.4, not signed off
     - 97,632
     - 110,996 (final netlist)
     - +0.249 / +1.285
     - 0
     - +0.446 (ss), +0.121 (ff)
     - 0 gcell edges
     - 0 (deck), 0 (router)
     - 1.25
     - signoff9.rst, clock4.rst
   * - v6
     - b130039 on the layout of 1b1df06 (s10)
     - 3
     - hand-off views rebuilt and compared with each gate input timed alone in the model writer; every model within 9 ps of the netlist (east_in hold was 49 to 56 ps off in s10)
     - 97,632
     - 110,996 (final netlist)
     - +0.249 / +1.285 (hand-off reading)
     - 0
     - +0.446 (ss), +0.121 (ff)
     - not rerun
     - not rerun
     - 1.25
     - views.rst
   * - s11
     - b130039
     - 3
     - whole sign-off from a clean checkout, SIGNOFF PASS at 144.7 mW, final DEF equal to s10's; every project check passed, the model comparison within 9 ps; release 1.4, signed off
     - 97,632
     - 110,996 (final netlist)
     - +0.249 / +1.285
     - 0
     - +0.446 (ss), +0.121 (ff)
     - 0 gcell edges
     - 0 (deck), 0 (router)
     - 1.25
     - signoff10.rst, views.rst
   * - m1 to m8
     - 4160281 (RTL of 1.5) on the final layout of s11
     - 3
     - metal-only patch of STATUS[6] from the spare cells, tried in eight layouts: pin access, shorts among a cluster's pins, an overloaded nor3_1 and two slow long routes moved the cells to clusters 26, 29 and 32 and the read term to the D input of apb_prdata[6]; the last routed clean with every flow check met
     - 97,664 (synthesis log)
     - 110,996 (final netlist)
     - +0.046 (flow's extraction)
     - 0
     - +0.459 (ss), +0.132 (ff), flow's extraction
     - not measured
     - 0 (router)
     - 1.25
     - metal1.rst
   * - s12
     - e786a00
     - 3
     - whole sign-off of release 1.5 from a clean checkout: base DEF equal to s11's, SIGNOFF FAIL with 25 groups passed; size, equiv and gatesim found no synthesized netlist, and coverage and mutants read BENCH FAIL after BENCH PASS from the update cut bench; route check and one netlist-name fault case failed; every other project check passed
     - 97,664 (synthesis log)
     - 110,996 (final netlist)
     - +0.249 / +1.286
     - 0
     - +0.447 (ss), +0.101 (ff, shift)
     - not measured
     - 0 (deck), 0 (router)
     - 1.25
     - signoff11.rst, metal1.rst
   * - s14
     - d73c77a
     - 3
     - whole sign-off of release 1.5 from a clean checkout: base DEF equal to s11's, final DEF equal to s12's, SIGNOFF PASS with 30 groups passed (frozen: 0 cells added, removed, resized or moved, 33 nets rerouted) at 144.7 mW; every project check passed (make exit 0), the model comparison within 9 ps and the path comparison within 2.4 ps; release 1.5, signed off
     - 97,655
     - 110,996 (final netlist)
     - +0.249 / +1.286
     - 0
     - +0.446 (ss), +0.101 (ff, shift)
     - not measured
     - 0 (deck), 0 (router)
     - 1.25
     - signoff11.rst, metal1.rst
   * - q1
     - 1a8d4f5
     - 3
     - record targets on the build folder of s14 (layouts of d73c77a): make patch-record, patch-paths (new paths in ais, vde and shift at ss, tt and ff with sign-off's parasitics of s14: worst setup +3.158 ns, worst hold +0.101 ns in shift at ff, from the held bit to the copy bit) and patch-picture
     - not run
     - 110,996 (final netlist of s14)
     - not run
     - not run
     - +0.101 (ff, shift, new paths)
     - not run
     - not run
     - 1.25
     - metal1.rst
   * - s15
     - e0e344f
     - 3
     - whole sign-off of release 1.5 from a clean checkout of its release commit: base DEF equal to s11's, final DEF equal to s14's, SIGNOFF PASS with 30 groups passed (frozen included) at 144.7 mW; every project check and both record targets passed (make exit 0, 128 minutes); release 1.5, signed off
     - 97,655
     - 110,996 (final netlist)
     - +0.249 / +1.286
     - 0
     - +0.446 (ss), +0.101 (ff, shift)
     - not measured
     - 0 (deck), 0 (router)
     - 1.25
     - signoff11.rst, metal1.rst
   * - l0
     - 50984f2, RTL of 1.5, with the flow of b274041
     - 3
     - trial of the flow on this machine from the RTL: one overflowing gcell edge at global route in two placements, none when routed without timing weights
     - 97,664
     - not reached
     - not read
     - not read
     - not read
     - 1 edge
     - not run
     - not recorded
     - signoff12.rst
   * - l1
     - 373a496
     - 3
     - mended RTL routed without timing weights: setup -0.501 ns after two repairs at global route, so the route stage stopped
     - 97,743
     - not reached
     - -0.501 (global route)
     - not read
     - +0.350 (ss)
     - 0
     - not run
     - not recorded
     - signoff12.rst
   * - l2
     - 7fac045
     - 3
     - timing weights kept: 0 router violations; partial sign-off k20 failed electrical on 103 scan-enable pins (2.373 ns) and showed SRAM data inputs up to 1.224 ns
     - 97,743
     - final layout
     - +0.275 (k20)
     - 0
     - +0.109 (k20)
     - 0
     - 0 (router)
     - not recorded
     - signoff12.rst
   * - l3
     - 668f78d
     - 3
     - scan-enable nets repaired in the ECO stage, every SRAM input held to 0.5 ns, no bypass while a weight request waits: partial sign-off k21 passed electrical, slack, clocks and sdc
     - 98,402
     - final layout
     - +0.218 / +0.712 (k21)
     - 0
     - +0.112 (k21)
     - 0
     - 0 (router)
     - 1.25
     - signoff12.rst
   * - s16
     - 7a71bc5, working tree
     - 3
     - whole sign-off of the l3 layout: SIGNOFF FAIL with 28 groups passed, drc failed on one m3.7 hole (0.0945 um2), which the final stage now fills (b9d0cda); own checks on the filled layout in signoff12.rst
     - 98,393
     - 111,992 (sign-off)
     - +0.218 / +0.712
     - 0
     - +0.112 (ff)
     - 0
     - 1 (deck, m3.7), 0 (router)
     - 1.25
     - signoff12.rst
   * - s17
     - 3774418
     - 3
     - whole sign-off of release 1.6 from a clean checkout of its release commit: final DEF equal to s16's after the hole fill, SIGNOFF PASS with 29 groups passed (drc included) at 145.3 mW; every project check passed (make exit 0, 151 minutes); release 1.6, signed off
     - 98,393
     - 111,992 (sign-off)
     - +0.218 / +0.712
     - 0
     - +0.112 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 1.25
     - signoff12.rst
   * - l4
     - fd6d546 (RTL of 1.7), flow of 1.6
     - 3
     - global route: 14 overflowing gcell edges at the macros' corners, 3 after three clearing rounds; stopped
     - 97,858
     - not reached
     - not read
     - not read
     - not read
     - 14 edges
     - not run
     - not recorded
     - signoff13.rst
   * - l5 to l10
     - fd6d546 with strip caps and route variants
     - 3
     - global route: one edge left, or setup -0.8 to -3.3 ns after repair from detours round the macros; each stopped (runs signoff13.rst, section 2)
     - 97,858
     - not reached
     - -0.786 to -3.254 (global route)
     - not read
     - not read
     - 0 to 1 edge
     - not run
     - not recorded
     - signoff13.rst
   * - l11
     - 0c3acc9
     - 3
     - final layout: strips at 20 %, edge strips at 10 %, no overflow with timing weights, +0.408 ns after repair at global route, ECO +0.354 / +0.476 ns
     - 97,858
     - 112,303 (sign-off)
     - +0.481 / +0.961 (k22)
     - 0
     - +0.119 (ff, k22)
     - 0
     - 0 (router), 0 (deck, k22)
     - 1.25
     - signoff13.rst
   * - k22
     - 0c3acc9, layout l11
     - 3
     - signoff run on l11: SIGNOFF PASS with 28 groups passed (lock not compared), 154.0 mW; the project's clock report failed on the pclk wire (1.092 ns)
     - 97,858
     - 112,303 (sign-off)
     - +0.481 / +0.961
     - 0
     - +0.119 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 1.25
     - signoff13.rst
   * - l13
     - 589fa27
     - 3
     - final layout of release 1.7: a clkbuf_16 beside the pclk port; ECO +0.153 / +0.484 ns setup / hold at ss, +0.123 ns hold at ff (flow extraction); clock report passes, insertion 4.283 ns
     - 97,858
     - not counted
     - +0.153 (ECO, flow extraction)
     - 0
     - +0.123 (ff, ECO)
     - 0
     - 0 (router)
     - not recorded
     - signoff13.rst
   * - s18
     - b99a747
     - 3
     - whole sign-off of release 1.7 from a clean checkout of its release commit: final DEF equal to l13's, SIGNOFF PASS with 29 groups passed at 154.1 mW; every project check passed (make exit 0, 120 minutes); release 1.7, signed off
     - 97,858
     - 111,965 (sign-off)
     - +0.352 / +0.972
     - 0
     - +0.122 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 1.25
     - signoff13.rst
   * - s19
     - 305e72a
     - 3
     - whole sign-off of release 1.7 with the grid search bench, from a clean checkout: SIGNOFF PASS with 29 groups passed at 154.1 mW, figures equal to s18's; every project check passed, the grid search bench among them (make exit 0, 135 minutes)
     - 97,858
     - 111,965 (sign-off)
     - +0.352 / +0.972
     - 0
     - +0.122 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 1.25
     - signoff13.rst
