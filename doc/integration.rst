.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=================
Integration notes
=================

1 Hand-off views
================

The block is delivered as one hard macro. ``make views`` builds every view
from the final layout database, the repository and the installed tools,
into build/illampu_bf/views/. The table lists the files.

=====================  ===============================  ==================================================
View                   File                             Content
=====================  ===============================  ==================================================
Layout database        illampu_bf.odb, illampu_bf.def   routed and filled final layout
GDS                    illampu_bf.gds                   merged with the cell and SRAM layouts
Netlist                illampu_bf.v                     logic cells and SRAMs, no supply connections
Physical netlist       illampu_bf_physical.v            every cell (taps, fill, decap, diodes), VPWR, VGND
Abstract (LEF)         illampu_bf.lef                   pins as drawn, VPWR and VGND straps on met4, met5
Timing model           illampu_bf_MODE_CORNER.lib       ais and vde at ss, tt, ff; shift at ss
Parasitics             illampu_bf_RC.spef               RC corners min, nom and max
Constraints            illampu_bf_MODE.sdc              ais, vde and shift after the clock tree
Pin order              flow/pin_order.txt (committed)   every port's edge, order, layer and offset
=====================  ===============================  ==================================================

The abstract blocks met1 to met4 over the whole outline, the clock
synthesizer's corner included, and leaves met5 open between the supply
straps, where the chip connects to them. Each timing model is written with
only its own corner loaded and holds the insertion delay of the routed
clock tree in its arcs, so a chip top should time it with propagated
clocks. It uses the RC corner that sign-off pairs with its cell corner
(ss with max, tt with nom, ff with min), no driving cell on the inputs and
no OCV derate. The SRAM has a typical Liberty view only, so every timing
figure through the macros at ss and ff is an estimate. Each constraints
file stands alone: its port budgets are numbers against the clock pin of
the register nearest the mean clock arrival at ss, and it reads no other
file.

2 Clocks
========

clk_ais and clk_vde come from the clock synthesizer in the north-west
corner and enter on met3 pins on the east face of the 450 x 450 um
keep-out. Both must run whenever rst_n is high: the glitch-free
multiplexer hands over between them only while both toggle. pclk enters on
the north edge and scan_clk on the south edge. The SoC must keep its own
cells, wires and grid out of the keep-out's footprint above the block too,
since it belongs to the synthesizer.

The block's clock insertion delay from the clk_ais and clk_vde pins is at
most 4.5 ns in both plans, and the skew across its sinks at most 0.6 ns.
The final layout of commit 7698ed0 measures 4.63 ns and 0.47 ns at ss
(1.78 ns and 0.23 ns at ff), so the insertion limit is not met yet.
The port budgets of the specification (section 2) count from the mean
clock arrival at the port registers, so partners may clock their
registers at the synthesizer outputs and allow for that insertion.

3 Plan changes and partners
===========================

Each link partner follows ``chn_plan`` or ``dmd_plan``. When one changes,
the partner changes its clock to the plan's and then drives its
acknowledge (``chn_plan_ack``, ``dmd_plan_ack``) to the same value. The
block waits for both before it switches its own clock, so a partner that
never acknowledges stalls the plan change. A partner with nothing to
change may tie its acknowledge to the plan output. The acknowledges are
synchronized inside the block and may change at any time.

4 Resets
========

rst_n and presetn are asynchronous, active low, at least 100 ns long, and
independent. Both release synchronously inside the block. In scan mode
(scan_mode = 1) both act directly on every flip-flop.

5 Power
=======

The grid uses met4 vertical and met5 horizontal straps over met1 rails and
is fed only at the strap ends on the die edges, outside the keep-out. The
SoC's ring must reach those ends. Static drop inside the block is held to
2 % of the supply; the drop of the SoC's own ring adds to it and must fit
the chip's budget. Signals use met1 to met4 only.

6 Test
======

Sixteen scan chains run from scan_in[n] to scan_out[n] on scan_clk with
scan_en high and scan_mode high. The clock-multiplexer and
reset-synchronizer flip-flops are not on the chains. The clock gates have
their test enables on scan_en.

7 Pins
======

The pin order lists every pin of the block with its edge, its order along
that edge, its layer, its offset and its size, grouped by interface: the
channelizer on the west edge, the demodulators on the east edge, APB,
pclk and the resets on the north edge, scan on the south edge, and
clk_ais and clk_vde on the east face of the keep-out. The floorplan stage
places the pins from it and the floorplan check holds the layout to it,
so partners can plan their wires from the table.
