.. ============================================================================
.. clock4.rst : clock transition plan, reset trees, spare cells, c1-c14
.. ============================================================================

====================================================================
Clock transition plan, reset distribution and spare cells, c1-c14
====================================================================

Release 1.2 (run s9) met the clock limits with a slow trunk: clk_core
insertion 4.441 ns (ais) and 4.430 ns (vde) at ss against 4.5 ns, skew
0.523 ns, and fan and gate buffers beside the root driving up to 3.9 mm of
wire with edges of 0.96 to 1.27 ns. The core reset reached its farthest
recovery check through the bypass mux and a chain of up to twenty repair
buffers, arriving at 11.35 ns with 1.054 ns of recovery margin, and the
layout held no spare cells. Runs c1 to c12 rebuild the trunk to the
transition plan of the specification (Floorplan and clocking, clock
distribution), give both synchronized resets a buffer tree, and lay spare
cell clusters into the base layers. Every run went from the stage that it
changed to the final layout, on eight threads, with synthesis and the
floorplan of s9. Runs c1 to c9 and c11 read working states of the
branch; c10 is the layout that commit 24f7bd1 builds, whose clock tree
stage gives the same database as c8, and c12 the layout of commit 4d87135,
which differs from c10 in the ECO stage only. Figures are from the
project's clock report (sign-off's extraction, ss, late derate) unless a
column says otherwise.

1 Plan
======

The plan keeps the trunk of release 1.2 (fan buffers and root-side gates
beside the root, taps at the centres of sink clusters, the tree builder
below the taps, memory port gates as taps) and adds a transition target of
0.40 ns at ss for every trunk net, 0.1 ns under the 0.5 ns limit. From the
library tables (clkbuf_16 1.44 ns per pF, clkinv_16 0.94 ns per pF) and the
extracted trunk wire, a fan or gate buffer may drive 900 um and a
clkinv_16 1,200 um between cell places, so longer branches get inverter
pairs along the line to their taps. In release 1.2 the slow edges cost
more at the next stage than the wire itself: the tap behind the 3.16 mm
branch of the engine gate took 1.84 ns from its input to its latest
register, against 1.0 to 1.3 ns for taps with a sharp edge.

2 Attempts
==========

The table gives, for each run, the change against the run before, the
latest tap after the tree was built (placement parasitics, before the
delay cells), the final insertion in ais and the skew at ss, and the
slowest clock net at ss.

=====  ==============================================  ========  ==========  ======  ==============
Run    Change                                          Tree      Insertion   Skew    Slowest net
                                                       stage     (ais, ss)   (ss)    (ss)
=====  ==============================================  ========  ==========  ======  ==============
s9     release 1.2                                     4.174     4.441       0.523   1.265 (trunk)
c1     clkinv_16 pairs every 1,350 um, taps of at      4.062     4.356       0.556   0.851 (scan
       most 700 registers, on the placement of s9                                    clock wire)
c2     c1 with the reset trees and spare cells in      4.353     4.639       0.551   0.824 (scan
       placement                                                                     clock wire)
c3     segments 900 / 1,200 um, triple spacing, the    4.337     4.571 (a)   --      --
       scan clock wire repeated, a far star forked
       into one inverter per tap
c4     c3 without forks; branches whose taps lie       4.153     4.357       0.527   0.436
       over 700 um (summed) from their centre split
c5     c4, a root buffer of its own for gates over     4.028     stopped     --      --
       four branches, gate buffers in a block of
       three rows, taps of at most 600 registers,
       padding only taps 0.25 ns early
c6     c5 with taps of at most 700 registers           4.018     4.284       0.429   0.427
c7     c6, taps of 500 registers, four to a branch     4.091     stopped     --      --
c8     c6, own root buffer for gates over six          3.987     **4.249**   0.432   0.393
       branches (the engine's) only
c9     c8, inverter segments of 1,300 um               3.973     4.576 (a)   --      0.496 (a)
c10    c8 with a fourth ECO round (commit 24f7bd1)     3.987     **4.249**   0.432   0.393
c11    c10, the tree builder's leaves clkbuf_8         4.035     stopped     --      --
c12    c10, leaves made clkbuf_8 in the ECO stage      3.987     4.269       0.418   0.393
       where their edge stays within 0.19 ns (commit
       4d87135)
c13    c12, a leaf also keeps its clkbuf_16 where its  3.987     4.261       0.448   --
       registers would come within 0.03 ns of the
       latest before the change (24 leaves)
c14    c13 with 0.12 ns (131 leaves)                   3.987     4.264       0.445   --
=====  ==============================================  ========  ==========  ======  ==============

(a) The ECO stage's own reading; no clock report was run.

c1, first plan. Every trunk net stayed within 0.41 ns, and the insertion
fell by 0.085 ns. The ECO stage still added one repeater, on a segment
that the router had taken to 1,765 um (0.506 ns edge), and its taps came
out 0.1 ns later than planned. The clock report failed on the scan
clock's own wire from its pin buffer to the merge, 0.851 ns, which the
plan had left out.

c2, the same plan on the placement with the reset trees and spare cells.
One branch of the engine grouped four taps, one of them 600 um from the
others, and its last inverter drove a star of 1,747 um, so that tap came
out at 4.639 ns. Sign-off's partial groups were not run on c1 or c2.

c3, shorter segments and forks. The segments follow the routed lengths of
c1 (up to 1.3 times the distance between the cells), triple spacing takes
the extracted trunk wire from about 0.23 to 0.19 fF per um, and the scan
clock's wire is repeated. Where a branch's taps lay far apart, the last
inverter was repeated once for each tap at their centre; the inverter
before such a fork then drove up to five inputs of 38 fF besides its
segment (0.52 ns), the ECO stage added four repeaters, and the latest tap
rose to 4.57 ns. The forks were dropped.

c4, branches split by their star. The plan groups three taps to a branch
and splits a group whose taps lie more than 700 um of wire from their
centre, summed; the trunk grew from 24 to 39 branches, the engine gate's
from 5 to 8. No repeater was added in the ECO stage, and every clock net
stayed within 0.436 ns. The latest taps were the engine's far east taps,
whose gate now drove eight gate buffers in 0.60 ns.

c5 to c8, the engine gate. A root buffer of its own for the engine gate,
and its gate buffers in a block of three rows, took 0.1 to 0.14 ns out of
the tree stage's latest tap. c5 also took the covariance gate (four
branches) onto a root buffer of its own and cut taps to 600 registers;
its global routing kept -1.51 ns of setup after the first repair and
overflowed on 2 gcell edges after the second, so the stage stopped. c6
went back to taps of 700 registers and met every partial sign-off group
that was read (slack 72 of 72, electrical 28 of 28); its insertion was
4.284 ns. The covariance gate's root buffer had made the merge drive four
root buffers (0.248 ns, against 0.196 ns for two), so c8 gives a root
buffer of its own only to a gate over six branches or more, the engine's.
c7, smaller taps four to a branch, gave the engine 24 taps on 9 branches
and a later tree stage (4.091 ns), and was stopped there.

c9, longer inverter segments. With 1,300 um the first segments of the far
branches became shorter, and the tree stage read 0.014 ns less, but one
segment reached its repeater with a 0.496 ns edge, the ECO stage added a
repeater, and that branch's taps came out at 4.576 ns; the run was stopped
in its last ECO round and the segment stays at 1,200 um.

c10, electrical repair. Sign-off's electrical group failed c8 on one net:
a buf_4 that repair had put on an engine path drove 560.6 fF (at most
353.4 fF) with a 2.836 ns edge at its load, over a wire of 2,432 um for a
box of 77 x 253 um between driver and load. Its two antenna diodes stood
700 um away, where the wire had run, and widened the box by which the ECO
stage judges a detour, so the stage took the wire for a straight one. The
ECO stage now leaves antenna diodes out of that box and runs a fourth
round, which routes such wires again (11 in c10). The clock tree and its
figures are those of c8, and the net is gone from the electrical report.

c11 and c12, power. Sign-off's power group read 146.44 mW on c10, 3.5 %
over the 141.4 mW of release 1.2, where 3 % is allowed. By instance the
inverter repeaters take 4.79 mW, nearly all of it the switching of the
trunk wire they drive, which grew from 44.8 mm (s9) to 80.9 mm on met3 and
met4 with 39 branches in place of 21; the fan and gate buffers beside the
root gave back 1.39 mW, and the trees below the 46 taps (38 in s9) took
1.05 mW more. The 1,069 clkbuf_16 leaves of the trees take 10.3 mW of
internal power, about 9.6 uW each, against about 1.5 uW for a clkbuf_8
leaf. c11 gave the tree builder clkbuf_8 for its leaves: the tree stage's
latest tap rose by 0.048 ns, and global routing kept -1.10 ns of setup
after its first repair and overflowed on 2 gcell edges after the second,
as in c5, so the stage stopped. c12 keeps the routed layout of c10 and
makes each leaf a clkbuf_8 in the ECO stage where its registers then see
at most 0.19 ns at ss (404 of 1,069), keeping the rest. The instances
draw 1.78 mW less than in c10, the insertion rises by 0.020 ns to 4.269 ns
in ais, and every other figure holds (section 6).

c13 and c14, late leaves kept. The ECO stage of c12 made the leaf of
the latest registers a clkbuf_8 as well, so these two runs kept the
clkbuf_16 on every leaf whose registers would then come within a guard
of the latest register before the change, by the stage's own reading
(4.420 ns, placement-based). With a guard of 0.03 ns 24 leaves kept it
and the insertion read 4.261 ns, now at ``u_engine.u_cmac.ri_part[2][0]``
behind a clkbuf_8 leaf of tap 32; with 0.12 ns 131 leaves kept it and the
insertion read 4.264 ns at ``u_engine.u_basis.g_slot[1].words[17][18]``.
Each ECO run routes the changed nets again, and the latest register moves
among the engine's far east taps by about 15 ps from run to run, so the
guard does not reach the 4.25 ns. Neither run was kept, and the ECO stage
stays that of c12.

3 Result
========

c12 is the layout kept: it meets every limit that sign-off read (section
6), power within 3 % of release 1.2, skew within 0.5 ns at every corner
and every clock net within 0.5 ns at ss. Its insertion misses the plan's
4.25 ns by 0.019 ns in ais (4.269 ns) and meets it in vde (4.245 ns); c10
met both (4.249 and 4.226 ns) but drew 146.44 mW. The miss stands in the
pending list. The latest tap without delay cells reads 4.258 ns, and a
padded tap comes out 11 ps past it. The clock report of c12
(``make clock-report``):

=====  ======  ==========  ==========  ========  ===========================
Plan   Corner  Insertion   Earliest    Skew      Underated earliest / latest
=====  ======  ==========  ==========  ========  ===========================
ais    ss      4.269 ns    3.850 ns    0.418 ns  3.667 / 4.065 ns
ais    tt      2.367 ns    2.075 ns    0.293 ns  1.976 / 2.255 ns
ais    ff      1.586 ns    1.365 ns    0.222 ns  1.300 / 1.511 ns
vde    ss      4.245 ns    3.826 ns    0.418 ns  3.644 / 4.043 ns
vde    tt      2.360 ns    2.067 ns    0.293 ns  1.969 / 2.248 ns
vde    ff      1.583 ns    1.361 ns    0.222 ns  1.296 / 1.507 ns
=====  ======  ==========  ==========  ========  ===========================

The slowest nets of each level at ss in ais, as the report lists them:

.. code-block:: text

   clock slew by level, limit 0.500 ns
     root         16 nets   0.274 ns  pclk                                 at u_clkrst.u_apb_scan_mux.u_mux/A0
     root         16 nets   0.179 ns  clock_trunk_root_second              at clock_trunk_25_fan_buffer/A
     root         16 nets   0.141 ns  clock_trunk_root                     at clock_delay10920/A
     trunk       159 nets   0.360 ns  _000588_                             at clock_trunk_31_gate_buffer/A
     trunk       159 nets   0.329 ns  clock_trunk_21_fan                   at clock_trunk_21_fan_repeater_0/A
     trunk       159 nets   0.324 ns  clock_trunk_10_fan                   at clock_trunk_10_fan_repeater_0/A
     repeater     76 nets   0.393 ns  clock_trunk_14_fan_0                 at clock_trunk_14_fan_repeater_1/A
     repeater     76 nets   0.389 ns  clock_trunk_32_branch_0              at clock_trunk_32_branch_repeater_1/A
     repeater     76 nets   0.373 ns  clock_trunk_32_branch_1              at clock_tap_33_buffer/A
     tap          64 nets   0.316 ns  clknet_0_clock_tap_20                at clkbuf_3_5__f_clock_tap_20/A
     tap          64 nets   0.296 ns  clknet_0_clock_tap_2                 at clkbuf_2_2__f_clock_tap_2/A
     tap          64 nets   0.292 ns  clknet_0_clock_tap_9                 at clkbuf_leaf_0_clock_tap_9/A
     tree        276 nets   0.287 ns  clknet_1_0_0__000577_                at clkbuf_3_3__f__000577_/A
     tree        276 nets   0.249 ns  clknet_3_3__f__000577_               at clkbuf_leaf_33__000577_/A
     tree        276 nets   0.247 ns  clknet_3_0__f__000577_               at clkbuf_leaf_0__000577_/A
     leaf       1177 nets   0.194 ns  clknet_leaf_16_clock_tap_26          at u_engine.u_basis.g_slot[4].words[23][26]$_DFFE_PP_/CLK
     leaf       1177 nets   0.194 ns  clknet_leaf_23_clock_tap_15          at u_burst.bank_words[1][91]$_DFFE_PP_/CLK
     leaf       1177 nets   0.194 ns  clknet_leaf_14_clock_tap_40          at u_covariance.capture[1][947]$_DFFE_PP_/CLK

The latest path without delay cells runs through the engine's gate to tap
32, as the budget in the specification gives it (Floorplan and clocking,
budget): port buffer 0.228 ns, leg gate 0.326 ns, merge 0.251 ns, the
engine gate's own root buffer 0.259 ns, the engine gate over eight gate
buffers (74 fF) 0.557 ns, the gate buffer over 699 um 0.541 ns, two
clkinv_16 over 1,125 and 1,079 um 0.386 and 0.376 ns, the tap 0.498 ns,
one tree level 0.399 ns and a clkbuf_8 leaf 0.386 ns, 4.258 ns in all.
Against the latest tap of s9 (tap 31 behind the engine gate), the tap's
input comes 0.37 ns later (2.974 against 2.605 ns), since the repeated
branch takes 1.30 ns from the gate's output where the unrepeated one took
0.75 ns and left a 1.14 ns edge; the tap and its tree then take 1.28 ns
in place of 1.84 ns. The trunk nets run 44.0 mm on met3 and 36.9 mm on
met4, with 1.1 mm on met2 and 1.4 mm on met1 in pin access (c10, the same
trunk).

The table compares the clock figures with release 1.2.

======================================  =================  =================
Figure                                  s9, release 1.2    c12
======================================  =================  =================
Insertion, ais / vde, ss                4.441 / 4.430 ns   4.269 / 4.245 ns
Skew, ss / tt / ff                      0.523 / 0.270 /    0.418 / 0.293 /
                                        0.210 ns           0.222 ns
Slowest clock net, ss                   1.265 ns           0.393 ns
Trunk branches, repeaters               21, none           39, 74 clkinv_16
                                                           and 2 on the scan
                                                           clock wire
Trunk wire on met3 and met4             44.8 mm            80.9 mm
Delay cells on the trunk                89                 108
Leaves, clkbuf_16 / clkbuf_8            not counted        665 / 504
ECO repeaters                           none               none
======================================  =================  =================

4 Reset distribution
====================

The placement stage takes out the buffers and inverter pairs that
synthesis and global placement left on each synchronized reset (165 on
the core reset, 31 on the APB reset), checks that no pin behind them saw
the reset inverted, and builds a buf_16 tree: leaves over k-means
clusters of at most 32 pins, upper levels over at most four buffers, and
an entry buffer beside the bypass mux. The core reset drives 2,494 pins
through 121 leaves and six levels above the mux (1, 1, 4, 14, 42 and 121
buffers from the top), the APB reset 648 pins through 31 leaves and five
levels (1, 1, 3, 8, 31). The synchronizers and the reset order are
unchanged; the four-state reset test and the mode-switch test pass on the
final netlist (section 5).

The table gives the worst recovery and removal of the core reset on the
layout of c12, read by the timer on sign-off's extraction with the mode's
constraints, one corner a session. In ais and vde the path starts
at ``u_clkrst.u_core_reset.stage2``; in shift the bypass passes rst_n,
whose worst paths end at the clock multiplexer's own flops and at the
synchronizer.

==========  =====================  ====================  ===================
Mode        Corner                 Recovery (arrival)    Removal
==========  =====================  ====================  ===================
ais         ss                     +3.493 ns (8.982 ns)  +2.649 ns
ais         tt                     +5.726 ns (4.908 ns)  +1.433 ns
ais         ff                     +6.693 ns (3.179 ns)  +0.896 ns
vde         ss                     +4.548 ns (8.958 ns)  +2.649 ns
vde         tt                     +6.781 ns (4.900 ns)  +1.433 ns
vde         ff                     +7.748 ns (3.175 ns)  +0.896 ns
shift       ss                     +6.617 ns (22.86 ns)  +1.004 ns
shift       tt                     +9.519 ns (19.81 ns)  +0.570 ns
shift       ff                     +10.743 ns (18.53 ns) +0.373 ns
==========  =====================  ====================  ===================

Against s9 (ais, ss), the latest recovery arrival fell from 11.35 ns to
8.982 ns and the margin rose from +1.054 ns to +3.493 ns. In shift the
worst recovery is that of the clock multiplexer's leg flops under their
29.18 ns bound, and the worst removal that of the core synchronizer's
first stage; both are reached by rst_n directly and did not change in
kind.

The latest recovery path of ais at ss runs stage2 (0.71 ns), the bypass
mux (0.39 ns), the entry buffer and five levels, with its slowest stage at
the top of the tree (0.99 ns edge, 0.67 pF over the four region buffers),
within the 1.5 ns limit. The APB reset meets recovery by 6.3 ns or more
and removal by 0.567 ns (ff) in ais and vde; in shift its worst removal
is 0.450 ns (ff) at its own synchronizer, as before. In release 1.2 the
APB reset was no chain (three levels of repair buffers), and it gets the
same tree for a like structure.

5 Spare cells
=============

The placement stage lays 79 clusters on a square grid of 150 um over the
core, after the chains are stitched, leaving out grid points on a macro,
the keep-out, or within 40 um of a macro. Logic in the open regions then
lies within about 110 um of a cluster, and within about 150 um beside the
macros. Each cluster holds 17 cells (145.1 um2): two dfrtp_1, two mux2_1,
two nand2_1, two nor2_1, two a21oi_1, one xor2_1, two inv_2, two buf_2,
one dlclkp_1 and the conb_1 that ties every input low; outputs are open.
The 1,343 cells take 11,466 um2, 0.98 % of the 1,167,148 um2 of cells at
placement, and the placement, clock tree, route, ECO and final DEF all
hold 1,343 of them.

The checks read them as follows on the layouts of c10 and c12 (the same
placement and spare cells; c12 differs in leaf sizes after routing).

==============================  ==============================================================
Check                           Result
==============================  ==============================================================
Floorplan check                 pass: 21,810 scan flops, 1,343 spare cells of which 158 plain
                                flops; on the placement of s9 it fails with "no spare cells
                                named spare_*"
Scan                            the spare flops are dfrtp_1, made after the chains are
                                stitched; no chain holds one
Equivalence (make equiv-final)  EQUIVALENT (exit 0) on c10 and on c12, registers free,
                                scan_en and scan_mode held at 0
Sign-off structure              7 of 7 items passed (c10)
Sign-off equiv, crossings,      equiv 6 of 6, crossings 13 of 13, constrained 26 of 26,
constrained, clocks             clocks 21 of 21 items passed (c10)
Four-state reset test, final    RESET X PASS (make reset-x-netlist, c10 and c12)
netlist
Mode-switch test, final         MODE SWITCH PASS, seeds 1, 2, 3, 4 and 6 (c10 and c12)
netlist
==============================  ==============================================================

6 Sign-off groups read
======================

The sign-off command's groups power, ir, clocks, electrical and slack were
run on the layout of c12, and clocks, electrical, slack, structure, equiv,
crossings and constrained on c10 (``signoff run ... --only ... -j 4``,
SIGNOFF PARTIAL each); every group passed on both. Power, IR drop,
routing and antennas were also read on c10 (146.44 mW, over the 3 %
allowed). The slack items of c12 are listed below with those of s9;
recovery and removal are the worst over all resets.

=========================  =================  =================
Item                       s9, release 1.2    c12
=========================  =================  =================
Setup, ais, ss / tt / ff   +0.177 / -- /      +0.249 / +2.230 /
                           +2.505 ns          +2.772 ns
Setup, vde, ss / tt / ff   +0.633 / -- /      +1.285 / +2.685 /
                           +2.960 ns          +3.227 ns
Setup, shift, ss / tt /    +5.781 / -- /      +5.635 / +7.203 /
ff                         +7.720 ns          +7.698 ns
Hold, ais and vde, ss /    +0.453 / +0.233 /  +0.447 / +0.245 /
tt / ff                    +0.137 ns          +0.121 ns
Hold, shift, ss / tt / ff  +0.453 / +0.179 /  +0.446 / +0.264 /
                           +0.053 ns          +0.137 ns
Recovery, ais, ss          not recorded       +3.634 ns
Removal, ais and vde, ff   not recorded       +0.151 ns
Power, workload at tt      141.4 mW           144.66 mW (+2.3 %)
Static IR drop             0.43 % / 0.41 %    0.44 % (worst rail)
Clock pin slew at tt       not recorded       118.7 ps (at most 150)
=========================  =================  =================

.. code-block:: text

   PASS  power        5 of 5 items passed, 561 s
   PASS  electrical   28 of 28 items passed, 625 s
   PASS  slack        72 of 72 items passed, 627 s
   PASS  ir           2 of 2 items passed, 710 s
   PASS  clocks       21 of 21 items passed, 1153 s
   figures: power_mw=144.66 period_ns=8.68 setup_slack_ns=0.24914 hold_slack_ns=0.12112
   SIGNOFF PARTIAL illampu_bf (not signed off): 5 passed

Sign-off's power figures of c12 give 34.76 mW to the clock network,
against 36.54 mW on c10; the leaves made clkbuf_8 account for the
difference. The spare cells draw leakage only (under 1 uW in the instance
list), and the reset trees nothing on the workload, whose reset does not
toggle after its start.

7 Not run
=========

No whole sign-off run was made on these layouts; the release run is made
from a clean checkout. DRC, LVS, the benches, coverage and mutants were
not run, antennas and routing were read on c10 only, and views were not
rebuilt. The ECO
repeaters of c1 and c3 were the only ones added; c1's routed 856 of its
904 um on met3 and met4 and the rest in pin access on met1 and met2.
