.. ============================================================================
.. lanes.rst : first placements and the choice of LANES
.. ============================================================================

=====================================
First placements and the LANES choice
=====================================

The first four placements ran the whole design at LANES = 8 on the
3,240 x 2,160 um floorplan with four macro rows. None fitted the floorplan.
The open regions came out at 0.59 to 0.79 density against the 55 % target,
and global routing could not be estimated without overflow.

========  ==============  ============  ==================  =========  =====================
Run       Synth cells     Placed cells  WNS ais / vde (ns)  TNS (ns)   Open-region density
========  ==============  ============  ==================  =========  =====================
p1        136,963         153,656       -11.02 / -9.97      -39,231    0.57 / 0.66 / 0.66
p2        142,968         189,450       -5.94 / -5.39       -9,628     0.69 / 0.79 / 0.77
p3        127,298         178,764       -5.86 / -5.41       -1,051     0.69 / 0.79 / 0.77
p4        130,679         143,195       -3.17 / -2.72       -79        0.59 / 0.66 / 0.65
========  ==============  ============  ==================  =========  =====================

Densities are the lane channel, the slot east of the keep-out and the east
column.

Cause
=====

The synthesized design holds about 26,000 flip-flops against the 14,000 of
the plan's budget, mainly in the engine (about 10,000 flip-flops in its basis
vectors, weight buffer and pipeline) and in the covariance unit's two capture
files. The engine alone is about 44,000 cells against 26,000 planned. With
scan flops the standard cells take 1.5 mm2, which at 55 % needs 2.8 mm2 of
open area and an outline of about 7.5 mm2, over the 7 mm2 ceiling.

Timing improved from run to run as the units were pipelined: p1 failed on
unregistered west-link inputs and the engine's basis writes, p4 only on the
egress path from ``dmd_ready`` (-3.17 ns) and the lane multipliers. The
0.5 ns slew limit of p2 and p3 cost about 20 % of area in repair; p4 used
the library's 1.5 ns.

Decision
========

The plan sets LANES once, from the first placed count, to bring the placed
count nearest 90,000. A lane costs about 5,300 placed cells and one weight
memory, so every LANES in the range 3 to 9 places above 90,000 and the
nearest is LANES = 3, at about 117,000 placed cells. LANES is therefore 3,
with nine memories. The count stays about 30 % over the plan's estimate;
the design was neither padded nor cut to change that.
