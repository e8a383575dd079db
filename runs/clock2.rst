.. ============================================================================
.. clock2.rst : clock trunk rework and the turned memory's supply
.. ============================================================================

=====================================================
Clock trunk rework and the turned memory, runs t1-t6
=====================================================

Runs t1 to t6 took the placement of the flow in commit e00f902, with the
changes below, through the clock tree, routing, the ECO stage and the GDS
merge. Each took two to three minutes from placement. Their final state is
commit fea309f (run t6). Insertion delay and skew are those of
``scripts/clock_report.tcl`` on the final layout, ais mode, ss, extracted,
over all 20,943 clk_core sinks.

1 Supply of the turned memory
=============================

The sign-off run on commit 4217bad found 15 LVS faults where wires touched
the inner met4 of the turned burst-state memory, two supply shorts beside
it, 117 router markers and nine m4.2 markers. All lay on the memory's met3
rings. Turned by 90 degrees, these rings run across the met5 straps, and
the grid dropped a via stack onto them at each crossing. Its met4 landing
pads met the met4 wires of the array that cross the rings (75 to 156 of
them on each ring, seen in the memory's GDS), which the abstract leaves
out.

The met5 straps now come in VPWR and VGND pairs 3.4 um apart, at a pitch of
27.145 um, and the memory is placed with its outer VPWR ring under a VPWR
strap. Its two VGND rings then lie under VGND straps, and the grid joins
the memory on met4 only.

.. code-block:: text

   floorplan: turned memory on VPWR: 1 via4, 0 via3
   floorplan: turned memory on VGND: 2 via4, 0 via3

An LVS run of the sign-off command on the layout of run t1 passed every
item (``lvs 10 of 11 items passed``, the eleventh being the stale pending
row). Detailed routing left no marker.

2 Clock trunk
=============

At commit 4217bad the clock reached its sinks through the leg multiplexer
(1.19 ns), a root buffer, a fan buffer, the gate and a gate buffer of a
gated unit, a spine buffer, a tap buffer and three levels of the tree
builder. The latest tap before balancing was the engine's, at 5.73 ns on
estimated wires. Every other tap was delayed up to it, and delay cells at
the ends of long wires came out up to twice as slow as planned, so the
final layout had 6.67 ns.

Each buffer stage costs about 0.4 ns at ss, more than the long wire it
drives, and trial trees at the clock stage (two to three per idea, 15 s
each) showed what helped:

======================================================  ======================
Change, trial tree at the clock stage                   Latest tap (estimated)
======================================================  ======================
Trunk of commit 4217bad                                 5.73 ns
Relay buffers every 700 um on long wires                5.93 ns (worse)
Gates of multi-branch units beside the root             4.91 ns
No spine level, fan buffers drive the taps              4.57 ns
Smaller taps (450 and 350 um) or two taps a branch      4.50 to 4.96 ns (worse)
Tap buffer merged into the tree's own root buffer       4.40 ns
Two root buffers                                        4.39 ns
Other cluster size, slew aim or buffer list             4.40 to 4.54 ns (no gain)
======================================================  ======================

The full runs then showed how routing moved the taps.

======  ==========================================================  =========  =====
Run     Change                                                      Insertion  Skew
======  ==========================================================  =========  =====
4217bad Before                                                      6.67 ns    0.41
t1      Grid and scan head changes only (clock unchanged)           not run    --
t2      Gates beside the root, no spines, merged taps               5.39 ns    0.68
t3      Delay ahead of gates and branches, spacing-only NDR,
        ECO pads to 0.15 ns below the latest tap                    4.69 ns    0.36
t4      Two root buffers                                            4.91 ns    0.47
t5      ECO shrinks late delay cells                                4.61 ns    0.41
t6      ECO pads only taps more than 0.35 ns early                  4.58 ns    0.42
======  ==========================================================  =========  =====

In t4 the taps after routing spread from 4.18 to 4.88 ns, and padding them
all raised the rest. From t5 on, the ECO stage measures each tap on
extracted wires, gives a late tap behind a delay cell a smaller cell or
none (23 in t6), and pads only the early outliers (none in t6). The latest
sink of t6 hangs on a tap of the covariance unit without any delay cell
(4.58 ns), so further gains need a faster trunk, not better balancing.
tt and ff meet both limits (2.72 and 1.86 ns, skew 0.27 and 0.21 ns, in
t4).

Slack after the ECO stage of t6, ais mode, extracted:

.. code-block:: text

   eco: 23 delay cells made smaller or taken out, down to 4.439 ns
   eco: tap latencies 4.112 to 4.526 ns, 0 taps padded
   eco after ss: setup wns    0.318 tns      0.000  hold wns    0.428 tns      0.000
   eco after ff: setup wns    2.537 tns      0.000  hold wns    0.126 tns      0.000

3 Open
======

clk_core insertion is 4.58 ns against 4.5 ns and stays in the pending
list. The trunk's stages are now those of the plan except the port buffer,
which the electrical check asks for, and the tree builder's middle level,
which it adds for wire length even under a few sinks.
