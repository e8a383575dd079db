.. ============================================================================
.. mux1.rst : one-stage clock merge, runs m0 and m1
.. ============================================================================

=====================================
One-stage clock merge, runs m0 and m1
=====================================

The clock report of commit a5ece37 read 4.69 ns of clk_core insertion at
ss against the 4.5 ns limit. Between the clk_ais pin and the root buffers
the clock passed the port buffer, the leg gate, the or2_4 leg merge and
the core scan mux (mux2_4). Commit 97f2014 merges the two gated legs and
scan_clk ANDed with scan_mode in one a211o_4, and holds both leg gates
closed in scan mode through their enables, so the core scan mux drops out
of the clock path. The APB scan mux stays.

Run m0 is the flow of commit a5ece37 rebuilt from synthesis in a folder of
its own, so that both runs come from the same flow. Run m1 is the same
flow on commits 97f2014 to 3099cf0 (the layout was built before a comment in
the clock tree script was rewrapped). Both ran synthesis to GDS at eight
threads.

1 Choice of cell
================

The candidates were timed on the ss Liberty behind an sdlclkp_4 leg gate
whose clock has a slew of 0.087 ns, each driving 0.019 pF, the load of the
core scan mux output in the layout of m0. Figures are without derates,
from the gate clock pin to the merge output.

=========================  ===========  ================  ================
Merge                      Rise (ns)    Output slew (ns)  Low phase at ss
=========================  ===========  ================  ================
or2_4, then mux2_4         0.820        0.137             3.85 ns
or3_4 (and an AND apart)   0.534        0.115             3.77 ns
nor3_4, then clkinv_8      0.497        0.048             not timed
a211o_4                    0.486        0.107             3.94 ns
=========================  ===========  ================  ================

The a211o_4 is the fastest single cell and carries the scan AND in its own
AND term, so scan_clk needs no cell of its own. The term is closed while
scan_mode is low, and scan_mode is static, so the cell is glitch-free for
the same reason the or2 merge was. The two-cell nor3 and inverter pair is
as fast only with a larger leg-gate load.

2 Clock path from the clk_ais pin
=================================

The table gives the path to the latest sink of each final layout, ais
mode, ss, extracted, with the late derate.

====================  ======================  ==============  =========  ==============  =========
Stage                 Cell                    m0 input slew   m0 delay   m1 input slew   m1 delay
====================  ======================  ==============  =========  ==============  =========
Pin wire                                      0.065           0.041      0.065           0.041
Port buffer           clkbuf_16               0.065           0.251      0.065           0.249
Leg gate              sdlclkp_4               0.087           0.319      0.085           0.332
Leg merge             or2_4 (m0), a211o_4     0.080           0.215      0.091           0.216
Core scan mux         mux2_4 (m0 only)        0.057           0.358      --              --
Root buffer           clkbuf_16               0.135           0.299      0.097           0.279
Root buffer output                                            1.486 ns                   1.120 ns
====================  ======================  ==============  =========  ==============  =========

The root buffer output comes 0.37 ns earlier.

3 Insertion and skew by stage
=============================

The table gives the clock report at ss in ais mode after each stage.

=====================================  =====================  =====================
Stage                                  m0                     m1
=====================================  =====================  =====================
Clock tree (estimated wires)           4.534 ns, skew 0.273   4.405 ns, skew 0.229
Detailed route (extracted)             5.050 ns, skew 0.748   4.699 ns, skew 0.430
Final layout, after the ECO            4.694 ns, skew 0.542   5.976 ns, skew 1.456
=====================================  =====================  =====================

The routed trunk of m1 is 0.35 ns faster than that of m0, but the ECO
stage makes it 1.28 ns slower. In m1 it took out 13 delay cells, among
them the first of two clkbuf_2 delay cells in front of each of taps 44 to
46 at the end of the long branch 17. The branch net then lacks routed
parasitics and is estimated again, and those three taps read 5.19 to
5.37 ns (3.19 to 3.21 ns at their delay cells before, 3.96 ns after). The
stage then padded the other 50 taps towards 5.02 ns, and after routing the
padded cells came out slower still (tap 39: 1.59 ns in a clkdlybuf4s50_2
whose input slew is 2.28 ns at the far end of its branch). In m0 it took
out 8 cells and padded none.

.. code-block:: text

   m0  eco: 19 delay cells made smaller, 8 of them taken out, target 4.502 ns
   m0  eco: tap latencies 4.159 to 4.620 ns, 0 taps padded
   m1  eco: 30 delay cells made smaller, 13 of them taken out, target 4.122 ns
   m1  eco: tap latencies 3.870 to 5.368 ns, 50 taps padded
   m0  eco after ss: setup wns    0.081 tns      0.000  hold wns    0.485 tns      0.000
   m1  eco after ss: setup wns   -1.071 tns   -147.698  hold wns   -0.044 tns     -0.125
   m1  eco after ff: setup wns    2.326 tns      0.000  hold wns   -0.072 tns     -1.954

The final clock report of each run follows.

====  ======  =========  =====  ====================  ======
Run   Corner  Insertion  Skew   Underated early/late  Result
====  ======  =========  =====  ====================  ======
m0    ss      4.694      0.542  3.954 / 4.470         FAIL
m0    tt      2.522      0.304  2.112 / 2.402         PASS
m0    ff      1.651      0.211  1.371 / 1.572         PASS
m1    ss      5.976      1.456  4.305 / 5.692         FAIL
m1    tt      3.307      0.836  2.353 / 3.149         FAIL
m1    ff      2.151      0.537  1.537 / 2.049         PASS
====  ======  =========  =====  ====================  ======

The figures are those of ais mode. vde mode differs by less than 0.01 ns
in every cell of the table.

4 Checks on m1
==============

The function of the change was checked on m1 as listed.

================================  ==========================================================
Check                             Result
================================  ==========================================================
mode-switch-rtl                   pass, shortest phase 4.340 ns, resume 687 (VDE), 739 to 740 (AIS) cycles
mode-switch-netlist (final)       pass, the same figures
reset-x                           pass
scan-shift (final)                pass, 16 chains, 21,801 flops, functional clocks running
scan-shift, AIS enable open       fail as expected, 16 of 16 chains
check-scan-enable (final)         pass, 21,801 scan flops
equiv, equiv-place, equiv-final   equivalent, exit 0
sign-off design, bench            pass, 14 and 18 items (lock not applicable here)
sign-off slack, electrical        fail, see below
================================  ==========================================================

The AIS enable fault is a copy of the final netlist in which the AIS leg
gate takes a_on straight, without scan_mode. In shift mode on the final
layout the leg clocks reach only the 13 flops of the clock mux in each
leg, without any disabled arc.

The slack and electrical checks of the sign-off command on the final
layout of m1 fail on the ECO's padding, in every mode.

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 576 s
           fail slew/ais/ss_100C_1v60: 19 pins over; worst clock_delay18325/A 2.83 ns (at most 1.5)
           fail capacitance/ais/ss_100C_1v60: 3 pins over; worst load_slew18347/X 457.1 fF (at most 353.4)
   FAIL  slack        62 of 72 items passed, 578 s
           fail setup/ais/ss_100C_1v60: -0.83885 ns, 270 of 43998 endpoints miss
           fail hold/ais/ss_100C_1v60: -0.099597 ns, 13 of 43958 endpoints miss
           fail hold/ais/ff_n40C_1v95: -0.10218 ns, 72 of 43958 endpoints miss
           fail hold/shift/ss_100C_1v60: -0.099964 ns, 13 of 22698 endpoints miss
           fail hold/shift/ff_n40C_1v95: -0.10218 ns, 69 of 22698 endpoints miss

Setup in vde and shift passes. Every hold miss ends at an SRAM pin, the
same in each mode.

5 Open
======

The merge saves 0.37 ns at the root, but the final layout of m1 misses
insertion and skew, because the ECO stage measures taps behind a removed
delay cell on estimated wires and pads every other tap to them. Setup at
ss and hold at ss and ff fail on that layout. The ECO stage must time a
tap behind a removed delay cell on routed wires, or leave such taps out of
the padding target, before the merge can be judged on a final layout.
