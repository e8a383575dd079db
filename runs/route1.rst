.. ============================================================================
.. route1.rst : first routed layout at LANES = 3
.. ============================================================================

===========================
First routed layout, run r1
===========================

Run r1 (commit 03e58b2) took the LANES = 3 placement, with its 16 scan
chains stitched by location, through the clock tree, routing, the ECO stage
and the GDS merge. Timing below is ais mode at ss and ff, 5 % OCV, on
estimated wires up to global routing and on extracted parasitics after it.

=================================  ==================  ==================
Stage                              Setup WNS / TNS ss  Hold WNS ss / ff
=================================  ==================  ==================
Clock tree, before repair          -1.852 / -202.5     -0.491 / -0.188
Clock tree, after repair           +0.261 / 0          +0.252 / +0.100
Global route, before repair        -0.833 / -50.7      -0.107 / -0.150
Global route, after repair         +0.150 / 0          +0.433 / +0.136
After the ECO stage (extracted)    +0.012 / 0          +0.418 / +0.120
=================================  ==================  ==================

Global routing used no layer adjustment and ended with no overflow. The
stock adjustments of 0.45, 0.35 and 0.1 had overflowed on 4,573 edges, and
the routing tracks on met1 and met2 were needed in the channels.

Detailed routing left 117 markers, none on a signal net. All are met4
shorts and spacing between the supply straps and the burst-state memory,
which stands turned by 90 degrees in the east column: its power rings then
lie on met3 across the straps' direction, and the grid reaches them through
stacked vias that cross the memory's met4 obstruction. The fix is a grid
over that memory that stops its met4 straps at the halo and lands met5 on
its ring without a stack through met4, or a floorplan that does not turn it.

clk_core reached its 20,943 sinks, the 18 memory clock pins included, with
0.364 ns skew at ss, but 6.662 ns of insertion delay against 4.5 ns
(``scripts/clock_report.tcl`` fails on it). The multiplexer path alone
takes 1.24 ns at ss, and each trunk stage 0.4 to 0.7 ns. At tt and ff an
earlier build of the same tree read 3.54 and 2.43 ns, within the limit.
The insertion budget of the specification (section 10.2) is not met at ss.

What was not run in r1: vde and shift timing on the routed layout (the
whole sign-off run covers them), the drc and lvs decks, the mode switch
on the final netlist.
