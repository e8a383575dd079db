.. ============================================================================
.. views.rst : hand-off views of the final layout, run v1
.. ============================================================================

============================
Hand-off views, run v1
============================

Run v1 built the hand-off views with ``make views THREADS=4 -j2`` at commit
5996cfe, from the final layout of run t9 (layout sources unchanged since
0d6f754, database rebuilt at a1b1e1b). The flow stages were up to date, so
only the view sessions ran: fourteen layout sessions of a few seconds
each, under a minute in all. Each view was then read back once by the tool that would
consume it. These read-backs are not part of CI.

1 Views built
=============

The target writes into build/illampu_bf/views/ the files below.

===============================  ========================================  ==================
File                             Content                                   Size
===============================  ========================================  ==================
illampu_bf.odb, .def, .gds       copies of the final layout                271, 163, 190 MB
illampu_bf.v                     109,579 instances, no supplies            18 MB
illampu_bf_physical.v            294,968 instances, VPWR and VGND          44 MB
illampu_bf.lef                   230 pins, obstructions                    160 kB
illampu_bf_{min,nom,max}.spef    kit RC rules and via resistance           222 to 235 MB
illampu_bf_{ais,vde}.sdc         807 lines each                            97 kB
illampu_bf_shift.sdc             44,409 lines                              3.1 MB
illampu_bf_MODE_CORNER.lib       ais and vde at ss, tt, ff; shift at ss    0.5 to 0.6 MB
===============================  ========================================  ==================

The logical netlist equals the final netlist of the finish stage with its
199 antenna diodes removed, line for line, which is the netlist that the
equivalence check of the final layout reads. The physical netlist has as
many instances as the DEF has components.

Every SDC holds no ``source`` line and no path (``grep -nE '^ *source|/(opt|work|var|home|tmp|usr)/|\.(tcl|lib|lef|spef)\b'``
finds nothing; the target fails on a hit). The port budgets are written as
numbers against one register clock pin, the one nearest the mean clock
arrival at ss: 372 such delays in ais and vde, 444 in shift. The models are
written from a copy of each SDC without its 109 ``set_driving_cell`` lines.

2 Via resistance
================

The first SPEF files came out of the database as it stands, whose
technology LEF gives the cut layers no resistance, so every via was a
short. The parasitics session now sets each cut layer to the kit's nominal
resistance per cut (mcon 9.30, via 4.50, via2 3.41, via3 3.41, via4 0.38 ohm)
before extraction. The table gives the worst slack of the final database
with the project's constraints, read by the layout tool on each SPEF.

=====================  =====================  =====================
Mode, corner           Vias as shorts         Kit via resistance
=====================  =====================  =====================
ais, ss (max RC)       +0.030 / +0.457 ns     +0.039 / +0.461 ns
vde, ss (max RC)       +0.856 / +0.458 ns     +0.854 / +0.461 ns
shift, ss (max RC)     +4.532 / +0.433 ns     +4.518 / +0.436 ns
ais, ff (min RC)       +2.628 / +0.101 ns     +2.613 / +0.093 ns
=====================  =====================  =====================

Figures are setup / hold slack with 5 % OCV, as the constraints set it.

3 Read-back
===========

3.1 Abstract
------------

A fresh openroad session read the technology, cell and SRAM LEFs and then
the abstract, and compared each pin with the pins of the final DEF read into
the same session:

.. code-block:: text

   macro illampu_bf class BLOCK size 2798.88 x 1865.92 um
   pins 230 (signal 228)
   supply pin shapes VPWR met5: 190
   supply pin shapes VPWR met4: 511
   supply pin shapes VGND met5: 188
   supply pin shapes VGND met4: 508
   obstruction met1   0.00 0.00 2798.88 1865.92
   ...
   obstruction met4   0.00 0.00 2798.88 1865.92
   layout pins 230, compared 230, missing 0, shapes differ 0

The writer's own abstract blocks every layer in use over the whole outline,
met5 included, which would have hidden the gaps between the supply straps.
The met5 obstruction is removed, so met5 holds only the VPWR and VGND
straps, as pins. Nwell, pwell, li1 and met1 to met4 stay blocked over the
whole outline, the clock synthesizer's corner included.

3.2 Constraints, netlist and parasitics
---------------------------------------

Each written SDC was read by the layout tool on the final database and the
hand-off SPEF, beside the project's constraints read as in sign-off. The
worst slack was equal in every mode at ss. At ff the setup slack differs by
6 ps (ais +2.607 against +2.613 ns, vde +3.062 against +3.068 ns), because
the written budgets count from the register chosen at ss. Hold at ff was
+0.093 ns for both.

sta read the physical netlist, the ss or ff Liberty and the SRAM view, the
written SDC and the matching SPEF:

.. code-block:: text

   ais ss    worst setup 0.042 tns 0.000   worst hold 0.457 tns 0.000
   ais ff    worst setup 2.605 tns 0.000   worst hold 0.093 tns 0.000
   vde ss    worst setup 0.848 tns 0.000   worst hold 0.457 tns 0.000
   shift ss  worst setup 4.522 tns 0.000   worst hold 0.430 tns 0.000
   Found 522 unannotated drivers.

The unannotated drivers have open outputs (unused SRAM read bits, tie
cells, antenna load buffers and the supply ports). With the logical
netlist, sta warns about each SPEF line that names an antenna diode, so the
SPEF goes with the physical netlist. sta has no Liberty cell for fill_1,
fill_2 and tapvpwrvgnd_1 and takes them as black boxes.

3.3 Timing models
-----------------

sta read every model with a top (chip_top, written into the build folder)
that instantiates the block with its 31 ports wired out, and a top SDC of
the four clocks and the AIS budgets counted from the clock pins. Every
model linked, with 235 library pins (228 bits, 7 buses). The layout tool
read the ais models at ss and ff the same way and gave the same figures.
The models carry the routed tree in their arcs: clk_ais has a clock tree
path of 4.51 ns at ss, 2.43 ns at tt and 1.60 ns at ff, and the clock to
dmd_valid arc follows its corner.

=====================  ==================  ==================
Clock to dmd_valid     Propagated clocks   Ideal clocks
=====================  ==================  ==================
ais, ss model          6.25 / 6.40 ns      6.04 / 1.89 ns
ais, tt model          3.28 / 3.41 ns      not run
ais, ff model          2.14 / 2.22 ns      2.05 / 0.63 ns
=====================  ==================  ==================

Figures are the early (fall) / late (rise) arrival at 50 fF. With propagated
clocks and no tree at the top, the budgets counted from the clock pins fail
by the insertion delay (ss: -2.68 ns at dmd_valid, -3.59 ns hold at
chn_data[29]), as they must, since the specification counts them from the
mean arrival at the port registers. With ideal clocks the timer takes the
model's clock tree path out of each arc, the late one with the longest
path and the early one with the shortest (0.21 ns at ss), so the early
arrival can lie after the late one. A chip top should read the models with
its clocks propagated.

3.4 GDS
-------

KLayout read the GDS: one top cell, illampu_bf, 422 cells, bounding box
(0, 0) to (2798.88, 1865.92) um, the same bytes as the final GDS.

4 Open points
=============

- The SRAM has a typical Liberty view only. Every model and every SPEF
  figure at ss and ff through the macros is an estimate.
- The models carry no OCV derate, which the model writer sets aside, and
  leave out exceptions with ``-through`` or ``-to``, as every model session
  warns, so they may be tighter than the flat timing.
- In shift mode the timer warns that the ``rst_n`` bound into the mux legs
  also ends on inputs of the clock gates, the merge gate and the reset
  bypass muxes of u_clkrst.u_plan_mux, from which paths go on. The
  project's shift constraints give the same warning, since their cell
  pattern takes every cell of the mux.
- check_setup lists four unconstrained endpoints with the project's
  constraints and with the written SDC alike (apb_paddr[0], apb_paddr[1]
  and the first stages of the two plan-acknowledge synchronizers), and sta
  also reports 21,823 register clock pins with several clocks in ais and
  vde. Neither comes from the hand-off files.
- Sign-off run s3 read +0.178 ns of setup in ais at ss on an earlier build
  of the same sources (its DEF differs in size), against +0.039 ns here.
  The difference was not traced.
- clk_ais and clk_vde enter on met3 pins at the east face of the clock
  synthesizer's corner, inside the met3 obstruction, so only abutment
  reaches them.

Sign-off run s4 built every view again with ``make views`` from the final
layout of commit da2cad2, together with the scan chain order. The
read-back above was not repeated on those views.
