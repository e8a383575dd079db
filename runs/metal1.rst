.. ============================================================================
.. metal1.rst : metal-only patch of release 1.5, STATUS[6] update cut
.. ============================================================================

=============================================
Metal-only patch of release 1.5
=============================================

Release 1.5 adds STATUS[6], which reports an engine update ended by a plan
change (specification, section 6.3; interface document, section 2.6). It
is made in metal alone on the final layout of release 1.4, from the spare
cells that release laid into the base layers. Runs m1 to m8 were made on
the layout of run s11 while the patch was chosen; the figures of the
release come from the whole sign-off runs s12 and s14
(``runs/signoff11.rst``), whose layouts are built in the same way from a
clean checkout and are equal. The tables of sections 2, 4 and 5 and the
picture were made by ``make patch-record``, ``patch-paths`` and
``patch-picture``, which were written after run s14 and run on its build
folder (run q1, commit 1a8d4f5); ``make signoff`` runs the first two from
then on, and in run s15 (commit e0e344f) they gave the same tables.

1 Flow
======

The base layers are built again from the sources of release 1.4 (commit
b130039, exported with ``git archive``) at 8 threads, and ``make
base-check`` compares their final DEF with the digest of the DEF of run
s11 (``signoff/base_def.sha256``). In s12 and s14 they were equal byte for byte.
The patch then runs in three stages of its own.

=================================  ==========================================================
Stage                              Work
=================================  ==========================================================
``flow/metal_patch.tcl``           reads the base database and ``flow/eco_patch.txt``, moves
                                   each listed pin from its tie net to its new net, removes the
                                   wires of every net that gains or loses a pin and writes the
                                   list of these nets
``flow/metal_route.tcl``           reads the patched DEF, turns every other net into a special
                                   net whose shapes are its wires, and routes the patched nets
                                   on met1 to met3; fails on any marker left
``scripts/splice_def.py``          takes the patched nets' wiring into the patched DEF, line
                                   for line, after checking their connections
``flow/metal_finish.tcl``          writes the final database, DEF and netlists, checks
                                   antennas, and times the patched cones
=================================  ==========================================================

The router otherwise moves the wires of neighbours and clock trunks when
it routes a net beside them, whatever their wire type. Held as special
shapes, they are obstacles only. Every net that the patch joins runs on
met3 and below in release 1.4, so no via3 or met4 shape is touched. Two
candidates that carried met4 (``net5833``, ``net8229``) were replaced by
the complementary nets ``net5836`` and ``net8225``.

2 Logic
=======

The resynthesized RTL has three new registers: ``u_engine.update_cut``,
``u_regs.u_status.held[256]`` and ``u_regs.u_status.destination_data[256]``.
The patch builds them from spare flip-flops and their cones from spare
gates, using existing nets of the base netlist found by tracing the
cones of the registers beside them.

=================================  ===================================  ==========================================
Function                           Cells                                Nets of release 1.4 used
=================================  ===================================  ==========================================
update cut flag, clk_core          cluster 32: dfrtp_1, mux2_1,         ``u_engine.engine_busy``, ``net8544``
                                   nand2_1, nor2_1; cluster 29: inv_2   (flush inverted), ``net5836`` (the update
                                                                        counter's step enable)
repeater toward cluster 26         cluster 29: buf_2                    none
held bit 256, clk_core             cluster 26: dfrtp_1 (reset tied     ``net8225`` (transfer start, inverted)
                                   high by the cluster's conb_1),
                                   mux2_1
copy bit 256, pclk                 cluster 26: dfrtp_1, mux2_1          ``net7972`` (capture)
STATUS[6] read term                cluster 26: nand2_1 (twice),         ``_007725_`` (STATUS decode),
                                   nor2_1, a21oi_1, inv_2               ``u_regs.status_valid``, ``net6590`` (read
                                                                        enable), ``_052438_`` (read data of bit 6)
=================================  ===================================  ==========================================

The cells and their places, as ``make patch-record`` lists them from the
final DEF of run s14 (the places are those of release 1.4, since no cell
moved); the last column is the part of the logic in ``flow/eco_patch.txt``
that the cell belongs to:

=======  ================================  ========  =======  =======  ======  ==============================
Cluster  Cell                              Kind      x        y        Orient  Part of the logic
=======  ================================  ========  =======  =======  ======  ==============================
26       spare_26_a21oi_1_1                a21oi_1   972.44   1275.68  N       STATUS[6] read term
26       spare_26_dfrtp_1_0                dfrtp_1   973.36   1272.96  FS      status word bit 256, core side
26       spare_26_dfrtp_1_1                dfrtp_1   982.56   1272.96  FS      status word bit 256, APB side
26       spare_26_inv_2_0                  inv_2     974.28   1270.24  N       STATUS[6] read term
26       spare_26_mux2_1_0                 mux2_1    977.04   1270.24  N       status word bit 256, core side
26       spare_26_mux2_1_1                 mux2_1    979.34   1278.40  FS      status word bit 256, APB side
26       spare_26_nand2_1_0                nand2_1   972.90   1270.24  N       STATUS[6] read term
26       spare_26_nand2_1_1                nand2_1   969.22   1272.96  FS      STATUS[6] read term
26       spare_26_nor2_1_0                 nor2_1    970.60   1272.96  FS      STATUS[6] read term
26       spare_26_tie                      conb_1    969.68   1267.52  FS      status word bit 256, core side
29       spare_29_buf_2_0                  buf_2     1121.94  1272.96  FS      status word bit 256, core side
29       spare_29_inv_2_0                  inv_2     1117.80  1275.68  N       update cut flag, core clock
32       spare_32_dfrtp_1_0                dfrtp_1   1276.96  1270.24  N       update cut flag, core clock
32       spare_32_mux2_1_0                 mux2_1    1273.28  1278.40  FS      update cut flag, core clock
32       spare_32_nand2_1_1                nand2_1   1271.44  1275.68  N       update cut flag, core clock
32       spare_32_nor2_1_0                 nor2_1    1272.82  1275.68  N       update cut flag, core clock
-        u_regs.apb_prdata[6]$_DFFE_PN0P_  sdfrtp_1  1043.74  1292.00  N       STATUS[6] read term
=======  ================================  ========  =======  =======  ======  ==============================

With the flag at 1 its next state is the inverse of the update counter's
step enable, and with the flag at 0 it is flush and engine_busy, which is
the RTL's next state exactly: the step enable holds only outside a flush.
The read term takes read enable, status_valid, the STATUS decode and the
copy bit into the D input of ``apb_prdata[6]``, after its read data gate,
so that gate keeps its inputs. No cell is added, removed, moved or
resized, and every spare input that the patch does not use stays on its
tie net. No base cell loses its function.

Spare cells by kind, from the same listing. The tie cell of cluster 26
counts as used: its high output now holds the reset of the held bit,
while its low output still ties the inputs of the cluster's other spares.
1,327 spare cells stay unused, and every cluster but 26, 29 and 32 is
whole.

========  ====  ====  ====
Kind      Laid  Used  Left
========  ====  ====  ====
a21oi_1   158   1     157
buf_2     158   1     157
conb_1    79    1     78
dfrtp_1   158   3     155
dlclkp_1  79    0     79
inv_2     158   2     156
mux2_1    158   3     155
nand2_1   158   3     155
nor2_1    158   2     156
xor2_1    79    0     79
all       1343  16    1327
========  ====  ====  ====

3 Clocks
========

Each new register takes its clock from the leaf net of a register that
captures on the same cycles, and none of these leaves is behind a clock
gate: the clock report traces each of them back to the clock merge
(clk_core) or to the APB scan multiplexer (pclk) through buffers and
repeaters only.

- The flag takes the leaf of ``u_engine.engine_busy``
  (``clknet_leaf_11_clock_tap_3``), whose register changes on every cycle
  in which the flag does (the flush that ends an update, and the
  completion of an update).
- The held bit takes the leaf of ``u_regs.u_status.held[251]``
  (``clknet_leaf_18_clock_tap_2``), whose register loads on the same
  transfer starts.
- The copy bit takes the leaf of ``destination_data[251]``
  (``clknet_leaf_18__000577_``) on pclk, which loads on the same captures.

Their reset pins join the reset nets of those registers
(``core_reset_0_27_out`` and ``apb_reset_0_6_out``); the held bit has no
reset in the RTL, and its pin is tied high. The clock report gives each
leaf before the patch (base layout) and after it, in ais at ss with
wires extracted as sign-off extracts them (run s12).

==========================  ======  =====================  =====================  ============================
Leaf (ais)                  Corner  Base: sinks, load,     Patched: sinks, load,  New register: arrival
                                    slew                   slew                   (leaf's arrivals before)
==========================  ======  =====================  =====================  ============================
clknet_leaf_11_clock_tap_3  ss      16, 66.2 fF, 0.129 ns  17, 126.8 fF, 0.217    3.870 ns (3.787 to 3.788)
clknet_leaf_11_clock_tap_3  tt      16, 64.3 fF, 0.082     17, 117.4 fF, 0.133    2.141 ns (2.089 to 2.090)
clknet_leaf_11_clock_tap_3  ff      16, 62.0 fF, 0.061     17, 108.8 fF, 0.097    1.421 ns (1.387)
clknet_leaf_18_clock_tap_2  ss      21, 94.7 fF, 0.169     22, 107.8 fF, 0.188    3.760 ns (3.737 to 3.740)
clknet_leaf_18_clock_tap_2  tt      21, 89.9 fF, 0.107     22, 102.2 fF, 0.119    2.079 ns (2.064 to 2.066)
clknet_leaf_18_clock_tap_2  ff      21, 85.9 fF, 0.079     22, 96.8 fF, 0.087     1.377 ns (1.367 to 1.369)
clknet_leaf_18__000577_     ss      23, 90.5 fF, 0.163     24, 104.8 fF, 0.184    3.709 ns (3.689 to 3.691)
clknet_leaf_18__000577_     tt      23, 88.3 fF, 0.105     24, 101.0 fF, 0.118    2.027 ns (2.015 to 2.017)
clknet_leaf_18__000577_     ff      23, 85.9 fF, 0.079     24, 97.2 fF, 0.088     1.335 ns (1.326 to 1.327)
==========================  ======  =====================  =====================  ============================

The leaf of the flag was routed again over 391 um against 133 um (section
4), so its sinks arrive 69 to 82 ps later at ss, and the flag's own clock
pin, the last on the leaf, 83 ps later than the leaf's sinks did before.
The other two leaves moved by 18 to 20 ps at ss. clk_core insertion
stays 4.269 ns (ais) and 4.245 ns (vde) at ss, and skew 0.419 ns (0.418
before); vde gives the same loads and slews.

4 Attempts
==========

The table lists the layouts made on the way, each with what stopped it
and the change that followed.

======  ==============================================================  ==============================================
Run     Result                                                          Change for the next run
======  ==============================================================  ==============================================
m1      no access point to the output of cluster 29's second inverter   a nand2_1 with both inputs joined as inverter
        under the wires of release 1.4 (router)
m2      two met1 shorts among cluster 26's pins after two router calls  another a21oi_1 of the cluster
m3      one met1 short between the outputs of two adjacent inverters    a nand2_1 as the second inverter
m4      routed clean; logic and timing groups of sign-off pass but      inverter of the read term moved to cluster 29
        electrical: the read term's route loads the nor3_1 that drives
        read_value[6] with 33.7 fF (limit 29.3) and 1.64 ns slew
m5-m7   markers in cluster 29, and the nor3_1's longer route leaves     read term moved to the D input of
        ``apb_prdata[6]`` at -0.23 ns setup                            ``apb_prdata[6]``; flag logic moved to cluster 32
m8      routed clean; the flag's dfrtp_1 drives 520 um to cluster 26     buf_2 of cluster 29 as repeater; engine_busy's
        at 1.77 ns slew, and then engine_busy's sdfrtp_1 at 1.58 ns     inverter moved to cluster 29
m8'     routed clean, every electrical and slack item of the flow met   this patch
======  ==============================================================  ==============================================

The held shapes leave the patched nets fewer tracks than the router of
release 1.4 had, so several of them run far from the straight line: in
s12 the step enable ``net5836`` grew from 37 to 188 um, and the leaf
``clknet_leaf_11_clock_tap_3`` from 133 to 391 um. The route of the 33
patched nets took 11 s in detailed routing, with 112,485 nets held as
2,411,886 shapes.

The wire of each touched net by layer in the final DEF of run s14, with
its length and via count in release 1.4 (``make patch-record``; the
wiring check's report gives the same lengths layer by layer). No touched
net has wire on li1, met4 or met5. The 33 nets hold 5.49 mm of wire:
1.16 mm on the 16 nets that the patch creates, and 4.33 mm on the 17
joined nets of release 1.4, which held 2.89 mm there before. The block's
wire length rose from 6.085 to 6.087 m (sign-off's figures of s11 and
s14).

=====================================  ======  ======  ======  ======  ====  ======  ===========
Net                                    met1    met2    met3    Total   Vias  Before  Vias before
=====================================  ======  ======  ======  ======  ====  ======  ===========
_007725_                               18.6    61.1    35.2    115.0   26    81.3    14
_052438_                               39.4    25.6    40.7    105.7   16    8.4     4
apb_reset_0_6_out                      36.3    151.9   49.2    237.4   48    190.8   30
clknet_leaf_11_clock_tap_3             64.8    239.0   87.2    391.0   84    132.7   48
clknet_leaf_18__000577_                46.2    145.7   36.3    228.2   64    179.1   53
clknet_leaf_18_clock_tap_2             93.1    153.0   57.0    303.1   69    267.4   49
core_reset_0_27_out                    91.9    358.9   135.4   586.3   96    312.9   48
eco_copy_n                             1.3     0.0     0.0     1.3     2     new     -
eco_copy_next                          5.7     7.2     0.0     12.9    4     new     -
eco_engine_busy_n                      83.3    128.1   59.8    271.2   30    new     -
eco_held_next                          5.1     4.3     0.0     9.4     4     new     -
eco_read6_d                            42.1    83.1    30.4    155.5   26    new     -
eco_read6_d_n                          18.4    16.8    0.0     35.2    12    new     -
eco_status_cut                         2.6     1.8     0.0     4.5     4     new     -
eco_status_valid_n                     2.2     2.4     0.0     4.6     4     new     -
eco_tie_high_26                        7.4     7.8     0.0     15.2    5     new     -
eco_update_cut_next                    1.0     7.6     3.7     12.3    6     new     -
eco_update_cut_repeated                73.0    148.4   70.4    291.8   40    new     -
eco_update_cut_set                     1.4     3.5     0.0     5.0     4     new     -
eco_update_done_n                      1.5     9.2     0.0     10.7    4     new     -
net5836                                53.4    130.9   4.1     188.4   33    36.9    8
net6590                                90.5    88.1    6.9     185.5   43    135.9   28
net7972                                147.3   199.5   14.3    361.1   81    279.4   56
net8225                                125.9   148.9   4.6     279.4   71    235.9   58
net8544                                104.8   253.6   380.3   738.7   74    516.7   19
spare_26_low                           10.6    26.4    0.0     37.0    20    68.4    41
spare_29_low                           27.9    15.8    0.0     43.7    43    45.1    39
spare_32_low                           19.6    16.9    0.0     36.5    36    51.6    36
u_engine.engine_busy                   95.4    172.2   17.5    285.1   40    182.8   15
u_engine.update_cut                    65.7    113.9   91.3    270.9   56    new     -
u_regs.status_valid                    78.6    125.8   8.3     212.7   64    168.5   52
u_regs.u_status.destination_data[256]  7.0     18.3    19.3    44.7    13    new     -
u_regs.u_status.held[256]              1.9     9.8     0.0     11.7    6     new     -
all                                    1463.9  2875.6  1151.9  5491.3
=====================================  ======  ======  ======  ======  ====  ======  ===========

The picture below shows the region around clusters 26, 29 and 32 (930 to
1,350 um across, 1,140 to 1,350 um up) in release 1.4 on the left and
after the patch on the right, with the touched nets highlighted; on the
left only those that release 1.4 already holds (``make patch-picture``,
from the layouts of run s14).

.. image:: illampu_bf_patch.png

5 New paths
===========

``make patch-paths`` times every path into the registers of the patch,
the D and reset pins of the three new flip-flops and the D pin of
``apb_prdata[6]``, which are the only endpoints that the new gates reach.
Each mode is read at one corner per session, from the final DEF of run
s14 with the parasitics that the sign-off command extracted from it and
the mode's constraints. The held bit's reset pin is tied high and has no
check. Worst slack in ns:

=====  ======  ==============================  ==============================
Mode   Corner  Setup (endpoint)                Hold (endpoint)
=====  ======  ==============================  ==============================
ais    ss      +3.158 (update cut flag, D)     +0.952 (held bit, D)
ais    tt      +5.760 (update cut flag, D)     +0.446 (held bit, D)
ais    ff      +6.796 (update cut flag, D)     +0.263 (held bit, D)
vde    ss      +4.149 (apb_prdata[6], D)       +0.952 (held bit, D)
vde    tt      +6.815 (update cut flag, D)     +0.446 (held bit, D)
vde    ff      +7.851 (update cut flag, D)     +0.263 (held bit, D)
shift  ss      +15.458 (apb_prdata[6], D)      +0.453 (copy bit, D)
shift  tt      +19.023 (apb_prdata[6], D)      +0.196 (copy bit, D)
shift  ff      +20.355 (update cut flag,       +0.101 (copy bit, D)
               reset)
=====  ======  ==============================  ==============================

The setup path of the flag starts at ``u_control.flush``, and that of
``apb_prdata[6]`` at ``apb_paddr[3]``, through the read data logic of bit
6 of release 1.4 and the last two gates of the read term (a21oi_1 and
inv_2 of cluster 26). In ais and vde the hold path into each new
flip-flop is its own loop through its mux, and that into
``apb_prdata[6]`` starts at the copy bit.

In shift mode every clock is scan_clk, so the path from the held bit
(core leaf ``clknet_leaf_18_clock_tap_2``) through ``spare_26_mux2_1_1``
to the copy bit (pclk leaf ``clknet_leaf_18__000577_``) is timed within
one clock; in ais and vde it is a crossing, bounded to one clk_ais period
with no hold check, as for the other bits of the status word. It is the
block's worst hold in shift mode at tt (+0.196 ns) and ff (+0.101 ns):
the two flip-flops stand 9 um apart, so the data path takes 0.297 ns at
ff (clock to Q 0.216 ns, mux 0.081 ns), while the pclk leaf arrives
0.202 ns after the core leaf (1.738 against 1.536 ns). In release 1.4
the worst shift hold at ff, +0.137 ns, was the scan path from
``u_engine.u_basis.g_slot[3].words[27][29]`` to ``words[26][29]``, which
reads +0.137 ns in s14 as well and is now the second worst.

6 Power
=======

Sign-off's power group on the sustained workload at tt: 144.66 mW in run
s11 (release 1.4) and 144.70 mW in run s14 (release 1.5), 0.04 mW more. The difference was not broken down.

7 Checks
========

The table gives the checks of the patched layout in run s14, with the
same figures in s12.

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
Base layers against run s11            final DEF equal byte for byte (``make base-check``)
Sign-off, frozen                       PASS, 11 of 11 items: 0 cells added, removed,
                                       resized or moved, 33 nets rerouted; the clock tree
                                       differs only by the three listed sinks
Wiring check                           the 33 changed nets equal the 33 nets that the
                                       patch touches; cells and supply nets unchanged
                                       (``make check-wiring``, with ten fault cases)
Sign-off, equiv and rtl                PASS; the final netlist equals the resynthesized
                                       netlist and the RTL of release 1.5
Project equivalence                    ``make equiv-final``: EQUIVALENT, exit 0
Sign-off, slack and electrical         PASS in ais, vde and shift at ss, tt and ff; 28 of
                                       28 electrical items
Router, deck DRC, LVS                  0 markers, clean, clean
Patched cones, flow's extraction       setup at ss +3.14 ns or more, hold at ss +0.97 ns
                                       or more (held bit), hold at ff +0.27 ns or more;
                                       worst setup of the block +0.046 ns against
                                       +0.061 ns before
Update cut bench                       passes on the RTL, the synthesized and the final
                                       netlists; fails on the RTL of release 1.4
Mode-switch test, final netlist        16 of 16 seeds pass, STATUS[6] checked after every
                                       switch
Scan shift                             all 16 chains pass; the new registers are in none
=====================================  ====================================================

Hold in shift mode fell from +0.137 to +0.101 ns at ff and from +0.264
to +0.196 ns at tt; the paths behind it were not traced. Setup in ais at
ss is +0.249 ns, as in release 1.4.

8 Not done
==========

- The patched nets were not routed again with the other nets free, so it
  is not known how much shorter they could be in a full routing.
- The three new registers stand in no scan chain (section 5 of the
  integration notes gives the flops outside the chains).
- Sign-off's bench and gate simulation do not run the update cut bench,
  which the project's own targets run instead (``signoff/pending``).
