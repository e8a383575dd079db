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
clean checkout and are equal.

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

With the flag at 1 its next state is the inverse of the update counter's
step enable, and with the flag at 0 it is flush and engine_busy, which is
the RTL's next state exactly: the step enable holds only outside a flush.
The read term takes read enable, status_valid, the STATUS decode and the
copy bit into the D input of ``apb_prdata[6]``, after its read data gate,
so that gate keeps its inputs. No cell is added, removed, moved or
resized, and every spare input that the patch does not use stays on its
tie net. No base cell loses its function.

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

5 Checks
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

6 Not done
==========

- The patched nets were not routed again with the other nets free, so it
  is not known how much shorter they could be in a full routing.
- The three new registers stand in no scan chain (section 5 of the
  integration notes gives the flops outside the chains).
- Sign-off's bench and gate simulation do not run the update cut bench,
  which the project's own targets run instead (``signoff/pending``).
