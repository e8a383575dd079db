.. ============================================================================
.. signoff5.rst : partial sign-off runs e2 to e4 and d5 on commit f088678
.. ============================================================================

=========================================================
Partial sign-off runs e2 to e4 and d5, layout of f088678
=========================================================

Runs e2 to e4 and d5 close the two items that whole sign-off run s4 left
open (clock slew at three SRAM taps, six ct.1_b contact markers). Each is
``signoff run signoff/illampu_bf.toml --only GROUPS --out DIR`` on the
layout built in the working build folder. No whole sign-off run from a
clean checkout was made on these commits: the design is not signed off
until one passes.

1 Causes
========

- ct.1_b: sdfstp_1, _2 and _4 draw an mcon at SET_B (6.64, 1.445 um) that
  the kit's LEF does not show. The router set its own contact 0.125 um
  beside it, and the two merged into one cut 0.295 um long. 22 cells of
  the kit have 23 such hidden contacts.
- Clock slew: clock_trunk_9_fan_buffer (clkbuf_16 beside the root) drove
  four SRAM taps over 4.0 mm of met3 and met4, 0.837 pF with sign-off's
  extraction; its own output edge was 1.281 ns, 1.556 ns at the far tap.
  The flow's extraction read that net at 0.742 pF (1.369 ns).
- Data slew: after the clock fix, 1.51 to 1.52 ns at pins behind clkbuf_4
  and inv_4 drivers of detoured wires, which the flow read at about
  1.35 ns.

2 Changes
=========

==========  =================================================================
Commit      Change
==========  =================================================================
a978215     Layout stages read a run-time copy of the cell LEF with the
            hidden contacts as obstructions (``scripts/cell_lef_cuts.py``).
f088678     ECO: clkbuf_16 repeater on a trunk branch whose load edge is
            over 1.275 ns; buf_16 or inv_16 for buffer and inverter drivers
            of detoured or slow wires; the APB delay-chain walk skips
            antenna diodes.
==========  =================================================================

3 Results
=========

====  ==========================  ==============================================
Run   Groups                      Result
====  ==========================  ==============================================
e2    electrical                  clock slews pass; 1 data pin at 1.51 ns
                                  (rebuffer4570/A, inv_4 driver)
e3    electrical, slack           electrical passes; removal in shift mode
                                  -0.106 ns at the APB reset synchronizer, the
                                  APB delay chain not cut (diode on its net)
e4    electrical, slack           slack: 72 of 72 items pass, setup +0.091 ns,
                                  hold +0.044 ns; electrical: every limit met,
                                  only the stale pending slew row fails
d5    drc                         deck clean: only the stale pending ct.1_b
                                  row fails
====  ==========================  ==============================================

e4 and d5 are on the layout of f088678. The clock report on that layout
(``scripts/clock_report.tcl``, ss): insertion 4.392 ns (ais) and
4.368 ns (vde) against 4.5 ns, skew 0.457 ns; underated latest 4.183 and
4.160 ns. tt and ff were not run. An own contact scan of the merged GDS
(merged mcon shapes that are not 0.17 um squares; a development aid, not
committed) found 3 on the layout of s4 and 0 on this layout.

Both pending rows are removed, since the sign-off command reports that
nothing fails under them. Not run on f088678: the other sign-off groups,
the project's own checks (equivalence, scan shift, mode switch, route
check), the views, and CI.
