.. ============================================================================
.. clock3.rst : clk_core insertion delay, runs k0-k19
.. ============================================================================

======================================
clk_core insertion delay, runs k0-k19
======================================

The specification limits the clk_core insertion delay to 4.5 ns from the
synthesizer pins in both plans, held as the latest rising arrival at ss
with the constraints' 5 % late derate. The whole sign-off run s3 on commit
7698ed0 passed, but the clock report read 4.63 ns at ss there. Runs k0 to
k19 look for the time along the trunk and try to take it out. Each run went
from the stage it changed to the final layout, with the clock report
(``make clock-report``) in both plans at ss, tt and ff. Figures are ais at
ss unless a column says otherwise, since vde differs by 0.01 ns or less
below the merge.

1 Measurement
=============

The clock report and the ECO stage extracted routed wires with the
platform's rules, while sign-off extracts them with the PDK's rules of the
RC corner that goes with each timing corner, and with the kit's
resistance per cut. On the layout of 7698ed0 the two differ by 0.18 ns.

===========================  ==================  ===================
Layout of 7698ed0 (k0)       Platform's rules    Sign-off's rules
===========================  ==================  ===================
Insertion, ss                4.631 ns            4.810 ns
Earliest sink, ss            4.166 ns            4.290 ns
Skew, ss                     0.465 ns            0.520 ns
Underated earliest, latest   not reported        4.086, 4.581 ns
===========================  ==================  ===================

From commit a5ece37 on, the clock report and the ECO stage extract as
sign-off does, and the report also prints the earliest and latest arrival
without derates, which chip integration balances against. The limit still
holds the derated latest arrival.

2 Clock path of the latest sink
===============================

The latest sink of k0 is a weight-read register of lane 0. Its clock path
from the clk_ais pin reads as follows at ss, with sign-off's extraction
and the late derate. The wire is the routed length of the net that the
stage drives.

============================  ===============  ==========  ==========  ========  =========
Stage                         Cell             Input slew  Delay (ns)  Wire um   Arrival
============================  ===============  ==========  ==========  ========  =========
Pin to port buffer            wire             --          0.041       1         0.041
Port buffer                   clkbuf_16        0.065       0.251       84        0.293
Leg gate                      sdlclkp_4        0.087       0.319       19        0.613
Leg merge                     or2_4            0.080       0.215       12        0.828
Core scan mux                 mux2_4           0.057       0.359       13        1.188
Root buffer                   clkbuf_16        0.136       0.302       106       1.490
Branch delay                  clkdlybuf4s25_2  0.101       0.548       7         2.038
Fan buffer of branch 0        clkbuf_16        0.098       0.735       1,930     2.774
Tap delay                     clkbuf_2         0.667       0.458       2         3.232
Tap buffer 0                  clkbuf_16        0.099       0.380       622       3.612
Tree level 1                  clkbuf_16        0.220       0.444       574       4.056
Tree level 2                  clkbuf_8         0.221       0.399       175       4.455
Tree leaf                     clkbuf_16        0.171       0.356       276       4.810
============================  ===============  ==========  ==========  ========  =========

The pins reach the root in 1.49 ns, and the two delay cells add 1.0 ns
more. Without delay cells the latest tap of k0 reached 4.52 ns: the
engine's far branch, behind its unit clock gate at the root, a gate
buffer driving 3.5 mm of wire with a 1.2 ns edge at its end, and a tap
buffer slowed by that edge. The ECO stage of 7698ed0 counted as natural
every tap not driven directly by a delay cell, so it took the 4.58 ns of a
tap with delay cells further up as its floor and left 1.0 ns of delay in
front of the latest taps.

3 Attempts
==========

The table gives the latest tap without delay cells at the ECO stage (the
floor that balancing can reach), and the final insertion and skew.

=====  ====================================================  ===========  ==========  ==========
Run    Change                                                Floor (ns)   Final (ns)  Skew (ns)
=====  ====================================================  ===========  ==========  ==========
k0     Layout of 7698ed0 (sign-off's rules)                  --           4.810       0.520
k1     ECO: natural latency over the whole path, platform    4.302 (a)    4.706 (b)   0.609 (b)
       rules
k2     As k1 with sign-off's rules (commit a5ece37)          4.502        4.694       0.542
k3     k2 and a pair of clkinv_16 on each branch over 1 mm   4.698        4.782       0.299
k4     k2 and the unit gates cloned into their taps          4.651        4.919       0.496
k5     k2 and double-width trunk wires                       4.663        not run     --
k6     k2 and two taps to a branch                           4.417        5.277       1.121
k7     k2 and ECO steps that reach the target or pass it     4.502        4.967       0.816
k8     k2 and a second routed ECO round, steps aimed at      4.502        4.611       0.523
       the latest tap (commit a604e2e)
k9     k8 and one tap to a branch behind unit gates          4.333        5.219       0.801
m1     k2 and one a211o_4 merge in place of or2_4 and        4.122        5.976       1.456
       mux2_4 (runs/mux1.rst)
k10    m1 with the ECO of k8, far-end delay cells kept       4.627        4.650       0.374
k11    m1, far-end delay cells counted with what their        4.477        4.522       0.552
       removal saves
k12    k11 and port buffers that drive only the leg gates,   4.384        4.397       0.473
       ECO cuts from 0.02 ns (commit fb8f348)
k13    k12 and a third ECO round, APB tree cut to the core   4.393        4.393       0.473
       tree in shift mode, far-routed drivers enlarged
k14    k13 and the APB tree's target less scan_clk's lead    --           not run     --
       at the merge, set in the clock tree stage
k15    k13 with the APB cut allowed 0.2 ns past its excess,  4.392        4.398       0.473
       drivers enlarged after repair (commit da2cad2)
k16    k15 and a wire of its own for each tap behind a       5.248        not run     --
       slow edge, from a buffer beside the branch driver
k17    k15 and one SRAM tap to a branch                      --           not run     --
k18    k15 and two SRAM taps to a branch                     4.441        4.451       0.476
k19    k18 and a buffer halfway on branches over 1.8 mm      --           not run     --
       or 2.4 mm
=====  ====================================================  ===========  ==========  ==========

(a) With the platform's rules. (b) k1's final layout measured with
sign-off's rules; with the platform's rules it read 4.465 ns, and
sign-off's slack check failed setup in ais at ss by 0.092 ns.

k1, k2 and k8, balancing. The floor is the latest tap less every delay
cell on its path, and the ECO makes delay cells smaller or takes them out
from the root down, each step aimed at the latest tap below the cell and
no tap more than 0.45 ns below the floor. A second routed round catches
what the first round's routing moved. k8 ends on its floor, 4.61 ns, at
the engine's far branch, which has no delay cell. Sign-off's slack check
on k8: setup +0.234 ns, hold +0.063 ns, electrical 28 of 28.

k3, repeaters. Each inverter pair took about what it saved: the gate
buffer of the engine's far branch drives 1,371 um in 0.66 ns with a
0.49 ns edge, the first inverter 1,373 um in 0.53 ns, the second the tap
star in 0.34 ns, 1.94 ns from the gate buffer's input to the tap output
against 1.90 ns with one buffer. A clkbuf_16 or clkinv_16 at ss costs
about 0.3 ns before its load, so shorter segments add stages faster than
they save wire.

k4, no gate on the trunk. The trunk reaches the taps 0.5 ns sooner, but a
clone of sdlclkp_4 that drives the first tree level takes the slow edge of
the branch and adds 0.54 ns below the tap (tap 52: 2.08 ns from the clone
to its latest register against 1.54 ns from a clkbuf_16).

k5, wide wires. Double width raised the capacitance of the long branches
more than it cut their resistance: the floor rose by 0.16 ns and setup in
ais at ss fell to -0.234 ns after the ECO, so the run stopped there.

k6 and k9, tap groups. Fewer taps to a branch lowered the floor at the
route stage, to 4.417 and 4.333 ns. In both, the ECO's first round took
out delay cells at the far ends of long wires. Such a cell also restores
the slow edge at the end of the wire (tap 45 of k9: 0.68 ns in a clkbuf_2
with a 1.54 ns edge), so the tap buffer behind it became 0.45 ns slower
and the tap came out 0.77 ns later than planned. The second round then
padded 51 taps up to it. In k9 the engine's gate also drives 13 gate
buffers, which costs it 0.27 ns more than four.

m1, the multiplexer legs. The core scan mux goes, and one a211o_4 takes
both gated legs and the scan clock (scan_clk and scan_mode on its AND
input). The root buffers see the clock 0.37 ns sooner, and the layout
before the ECO read 4.70 ns against 5.05 ns for k2. The ECO of k2 then
took out far-end delay cells as in k9 and padded 50 taps.

k10 to k12, the merge with the ECO of k8. k10 left every delay cell with
an input edge slower than 0.4 ns as it was and counted it in the floor,
which put the floor at 4.63 ns, since most tap delays stand at the far
ends. k11 counts such a cell with what its removal saves: its delay less
half of its input edge's excess over 0.3 ns, which the tap buffer takes
over (tap 45 of k9 lost 0.45 ns of a 0.68 ns cut, with a 1.26 ns larger
edge). The floor fell to 4.48 ns and the layout to 4.52 ns. k12 hangs the
leg flops on a clkbuf_8 of their own, so each port buffer drives its leg
gate and that buffer only (0.221 ns against 0.251 ns), and the ECO works on
taps that are even 0.02 ns late. Its second round found nothing left to
cut above 4.384 ns.

k12 to k15, sign-off's slack and electrical checks. k12 failed both: one
repair buffer drove a wire that the router had taken 2,172 um round a box
of 269 x 215 um (slew 1.99 ns at the antenna buffer it feeds, 392 fF on
the buffer), and in shift mode presetn missed removal at the APB reset
synchronizer by 0.102 ns and apb_penable missed hold into the APB
registers by up to 0.069 ns (ff). In shift mode the core tree now sees
scan_clk through the merge and the APB tree through its mux, which is
0.19 ns slower, so the APB registers came out after the core registers
that the port budgets count from. k13 adds a third ECO round, cuts the
delay ahead of the APB tree by the APB tree's lead in shift mode
(measured with the scan mode held for a moment), and gives drivers of
far-routed wires a buf_16. Its slack check failed hold only on
apb_penable in shift mode at ff, by 0.012 ns, since no cut of the APB
delay cells fitted within 0.1 ns of the 0.134 ns wanted; its electrical
check kept the far-routed wire, which repair had buffered again after the
enlargement. k14 set the APB tree's target at the clock tree stage
instead and stopped at global routing, where setup in ais at ss missed by
0.247 ns after two repairs. k15 lets the APB cut pass its excess by
0.2 ns and enlarges far-routed drivers after repair, with resized cells
free to move in legalization: its slack check passed (setup +0.041 ns,
hold +0.042 ns), and its electrical check failed on three SRAM taps, 1.525
to 1.556 ns of slew at ss against 1.5 ns, at the far end of long macro
branch wires. The whole sign-off run s4 took this layout (runs/signoff4.rst).

k16 to k19 tried to take the slew at those taps down and are not kept. In
k16 the new buffers came out after their taps' trees were balanced, and
the ECO's second round found a tap at 5.25 ns and padded 23 taps up to it.
In k17 the macros' 15 branches moved the SRAM clocks so far that setup in
ais at ss missed by 1.957 ns at global routing. k18 met the limit (4.451
and 4.424 ns) and sign-off's slack check (setup +0.309 ns, hold
+0.077 ns), but a single branch of 2,956 um from one clkbuf_16 left
1.858 ns of slew at the delay cell at its end. k19 put a clkbuf_16 halfway
on 13 and then 7 far branches, and global routing overflowed on one gcell
edge after repair in both.

4 Result
========

k15, the layout of commit da2cad2 and of sign-off run s4, meets the limit
in both plans. Its latest sink hangs on a tap of the engine's branch 16
that has no delay cell, at 4.398 ns. The clock path, taken on k12 (4.397 ns,
the same trunk), reads as follows (ais, ss, sign-off's extraction, late
derate).

============================  ===============  ==========  ==========  ========  =========
Stage                         Cell             Input slew  Delay (ns)  Wire um   Arrival
============================  ===============  ==========  ==========  ========  =========
Pin to port buffer            wire             --          0.042       2         0.042
Port buffer                   clkbuf_16        0.066       0.221       25        0.263
Leg gate                      sdlclkp_4        0.059       0.326       22        0.589
Merge                         a211o_4          0.094       0.218       22        0.807
Root buffer                   clkbuf_16        0.097       0.280       106       1.087
Engine clock gate             sdlclkp_4        0.097       0.395       22        1.481
Gate buffer of branch 16      clkbuf_16        0.145       0.939       2,883     2.420
Tap buffer 40                 clkbuf_16        0.927       0.789       859       3.209
Tree level 1                  clkbuf_16        0.323       0.425       267       3.634
Tree level 2                  clkbuf_16        0.146       0.397       432       4.031
Tree leaf                     clkbuf_16        0.209       0.366       256       4.397
============================  ===============  ==========  ==========  ========  =========

The clock report of k15 in run s4 gives these figures. The limit holds
the derated latest arrival at ss; the underated columns are the earliest
and latest arrival without derates.

=====  ======  ==============  ==========  ==================  ================
Plan   Corner  Insertion (ns)  Skew (ns)   Underated earliest  Underated latest
=====  ======  ==============  ==========  ==================  ================
ais    ss      4.398           0.473       3.738               4.189
ais    tt      2.395           0.282       2.012               2.281
ais    ff      1.574           0.192       1.316               1.499
vde    ss      4.373           0.473       3.714               4.165
vde    tt      2.386           0.282       2.004               2.272
vde    ff      1.569           0.192       1.312               1.495
=====  ======  ==============  ==========  ==================  ================

Sign-off run s4 on this layout, the setup and hold items:

.. code-block:: text

   setup/ais/ss_100C_1v60    0.040611 ns   hold/ais/ss_100C_1v60    0.51417 ns
   setup/vde/ss_100C_1v60    0.49762 ns    hold/ais/ff_n40C_1v95    0.13011 ns
   setup/shift/ss_100C_1v60  5.9805 ns     hold/shift/ff_n40C_1v95  0.042406 ns
   PASS  slack        72 of 72 items passed
   FAIL  electrical   25 of 28 items passed
         fail slew/ais/ss_100C_1v60: 5 pins over; worst clock_tap_29_buffer/A 1.556 ns (at most 1.5)


The margin to the limit is 0.10 ns, and the setup margin in ais at ss
fell from 0.178 ns (s3) to 0.041 ns. The floor is the engine's far
branches: a unit gate at the root, a gate buffer driving close to 3 mm of
wire, and a tap buffer slowed by the 0.93 ns edge at its end. The branch
repeaters (k3), gate clones (k4), wide wires (k5) and tap groups (k6, k9)
did not move that floor, for the reasons given above. The slew at the
three SRAM taps stays open in the pending list; k16 to k19 show that a
fix has to shorten the macro branches without moving the SRAM clocks,
which the trunk plan does not yet do.
