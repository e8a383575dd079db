.. ============================================================================
.. floorplan3.rst : first placement at LANES = 3
.. ============================================================================

=============================
First placement at LANES = 3
=============================

Run p5 placed the design at LANES = 3 on the derived floorplan of
2,798.88 x 1,865.92 um (commit 3f95c50). Synthesis gave 97,270 cells with
21,812 registers, and placement 104,735 cells. Every open region came out
between 0.47 and 0.56 density, and the floorplan check passed.

=====================  =======
Region                 Density
=====================  =======
Lane channel           0.559
Covariance channel     0.502
Slot east of keep-out  0.473
East column            0.561
Beside BURST           0.556
=====================  =======

Setup after placement, at ss with ideal clocks, was -1.12 ns in ais
(TNS -49 ns, 182 endpoints) and -0.66 ns in vde. The failing endpoints by
unit were the egress (52), the engine (about 90, in its trigonometric
argument, Newton move and cell-center registers) and the lanes (24).

The worst path runs from ``dmd_ready``, with its 4.7 ns input delay,
through an OR with the offered-word valid, then a buffer tree to the 64
output registers (4.1 ns after the port, against 3.0 ns left). The
engine's worst paths start at its pair counters, which select the element
offsets of the steering phase, and pass 20 gates. Placement ran only
electrical repair, so none of these had timing repair yet.

Before this run the lanes and the engine took the configuration straight
from the register unit, across the die; an earlier placement of this
floorplan failed there by -1.52 ns. Local copies removed those paths.

A global route of this floorplan in an earlier run overflowed by 4,624
tracks, mostly east-west in the covariance channel between the register
and covariance units and the engine, and in the gap between COV2 and COV3.
Widening the column gaps from 40 um to 80 um had brought it down from
8,635. Not yet run on p5: clock tree, timing repair, routing.
