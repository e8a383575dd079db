.. ============================================================================
.. views.rst : hand-off views of the final layout, runs v2 to v6
.. ============================================================================

==================================
Hand-off views, runs v2 to v6
==================================

Sections 1 to 5 record run v2, the views of release 1.1. Section 6
records run v3, the views of release 1.2, read and compared the same way.
Section 7 records run v4, the views of release 1.3 on the layout of
release 1.2, whose parasitics and constraints now time the block as
sign-off does, and whose comparison covers every model.
Section 8 records run v6, the views of the first layout of release 1.4
(run s10, whose own views are run v5). From release 1.4 on, the whole
sign-off runs build, read back and compare the views of their layout
(s11 in ``signoff10.rst``, s14 in ``signoff11.rst``).

Run v2 built the hand-off views with ``make views`` from the final layout
of whole sign-off run s8, a clean checkout of commit 67d4c12, whose layout
sources are those of 940bc1c. ``make views-readback`` then read each view
once with the open tool that consumes it, and ``make views-compare`` timed
a top over each timing model against the final netlist and its SPEF. Both
targets and their must-fail runs are part of ``make signoff``. The views
of run v1 (commit 5996cfe) came from an earlier layout and are replaced.

1 Views built
=============

The target writes the files below into build/illampu_bf/views/. The
sizes and digests are those of run v2.

===============================  ========================================  ============  ==================
File                             Content                                   Size          sha256, first 16
===============================  ========================================  ============  ==================
illampu_bf.def                   copy of the final layout                  168 MB        cf2c30523049eb0e
illampu_bf.odb                   copy of the final database                275 MB        f11f83ff3f0d129c
illampu_bf.gds                   merged GDS                                196 MB        733b320b22b1900a
illampu_bf.v                     109,770 instances, no supplies            18 MB         f21e340c80866d8e
illampu_bf_physical.v            295,323 instances, VPWR and VGND          44 MB         14ebd5efacd85288
illampu_bf.lef                   230 pins, obstructions                    164 kB        ef8c25f778e332c2
illampu_bf_{min,nom,max}.spef    kit RC rules and via resistance           230 to 243 MB
illampu_bf_{ais,vde}.sdc         807 lines each                            104 kB
illampu_bf_shift.sdc             44,409 lines                              3.1 MB
illampu_bf_MODE_CORNER.lib       ais and vde at ss, tt, ff; shift at ss    0.54 to 0.63 MB
illampu_bf_scan_chains.txt       16 chains, 21,801 flops in shift order    0.97 MB       8360f2124d4d1438
===============================  ========================================  ============  ==================

The summary of the read-back lists the digest of every view. The DEF,
database and GDS equal the final layout byte for byte.

2 Read-back
===========

2.1 Abstract
------------

openroad read the technology, cell and SRAM LEFs and then the abstract,
and in a second session the same LEFs and the DEF view. Every signal pin
was compared by name, layer and shape.

.. code-block:: text

   macro illampu_bf class BLOCK size 2798.88 x 1865.92 um
   pins 230 (signal 228, supply 2)
   supply pin shapes VPWR met5: 190
   supply pin shapes VPWR met4: 511
   supply pin shapes VGND met5: 188
   supply pin shapes VGND met4: 508
   obstruction met1   0.00 0.00 2798.88 1865.92
   layout pins 230, compared 230 (signal 228), missing 0, shapes differ 0

Nwell, pwell, li1 and met1 to met4 are blocked over the whole outline,
and met5 holds only the supply straps.

2.2 Constraints, netlist and parasitics
---------------------------------------

sta read the physical netlist, the corner's cell Liberty and the SRAM
view, the mode's written SDC and the SPEF of the corner's RC. The table
gives the worst slack in ns. TNS was 0 in every row.

=====  ======  ==========  ==========  =================================
Mode   Corner  Setup       Hold        SPEF
=====  ======  ==========  ==========  =================================
ais    ss      +0.018      +0.493      max
ais    tt      +1.810      +0.249      nom
ais    ff      +2.497      +0.138      min
vde    ss      +0.500      +0.493      max
vde    ff      +2.952      +0.138      min
shift  ss      +5.510      +0.188      max
=====  ======  ==========  ==========  =================================

Each reading left 530 drivers unannotated. They have open outputs
(unused SRAM read bits, tie cells, antenna loads) or are supply ports. The
fill and tap cells have no Liberty cell and are read as black boxes.

The worst setup path in ais at ss is ``dmd_ready`` into
``u_egress.dmd_data[44]``, at +0.018 ns. Sign-off run s8 read +0.108 ns
on the same layout, with its own extraction and its own choice of the
budgets' reference register (``u_engine.u_basis`` against
``u_sequencer`` in the written SDC). The difference of 90 ps was not
traced further, and the hand-off views are the tighter of the two.

2.3 Timing models
-----------------

sta linked each of the seven models under a top that wires every port
out. Every model has 235 library pins (228 bits in 7 buses), and its pin
set equals the abstract's signal pins.

2.4 GDS and netlists
--------------------

KLayout read one top cell, illampu_bf, with 418 cells and a bounding box
of (0, 0) to (2798.88, 1865.92) um, equal to the DEF die area. The logical
netlist equals the final netlist with its 255 antenna diodes removed,
instance for instance (cell and connections). The physical netlist has
295,323 instances, as many as the DEF's components.

3 Timing models against the netlist
===================================

3.1 Method
----------

For ais and vde at ss and ff, one session timed a top that instantiates
the model once, and another the final netlist with the SPEF of the
corner's RC. Both read the same clocks, uncertainties, driving cell, loads
and port budgets. The budgets are numbers counted from the arrival at
the reference register that the written SDC names, as the netlist session
measures it at that corner, late for the latest input and the earliest
output and early for the others. The netlist session links the block
itself, because through an instance the timer does not annotate the
block's port nets (pclk has 110 fF of wire and no buffer at its pin).
The netlist session carries sign-off's derates (5 % early and late on
cells and wires, 10 % on the SRAM cells). The model is read once with the
top's own 5 % derate and once without it.

3.2 Derates
-----------

The model writer applies the derates of the constraints it reads to the
setup, hold, period and pulse-width arcs, and leaves them out of the
clock-to-output arcs and the clock tree path arcs. A top must therefore
apply ``set_timing_derate -early 0.95`` and ``-late 1.05`` to cell and net
delays, the block instance included, and must not derate the block's
check arcs again. The table shows that choice at ais, ss. Without the
top's derate the outputs read 0.10 to 0.33 ns optimistic, while the
inputs change by at most 20 ps, since their check arcs already carry the
derate. No port path passes through a memory, so its 10 % does not enter
the models.

=========  =====================  =====================  =====================  ==========
Group      Setup, netlist /       Hold, netlist /        Model without top      Difference
           model (ns)             model (ns)             derate, setup / hold   (ps)
=========  =====================  =====================  =====================  ==========
west_in    +0.689 / +0.689        +0.874 / +0.882        +0.692 / +0.885        0, 9
west_out   +2.145 / +2.147        +1.000 / +1.002        +2.438 / +1.276        1, 2
east_in    +0.043 / +0.046        +1.341 / +1.346        +0.049 / +1.350        2, 5
east_out   +1.451 / +1.451        +0.599 / +0.602        +1.738 / +0.855        1, 3
apb_in     +3.103 / +3.112        +0.539 / +0.532        +3.132 / +0.551        9, 8
apb_out    +8.349 / +8.338        +0.965 / +0.973        +8.670 / +1.254        11, 8
scan_in    +3.336 / +7.110        none                   +7.110 / none          3,774
scan_out   +5.319 / +1.088        none                   +1.449 / none          4,232
=========  =====================  =====================  =====================  ==========

3.3 All four readings
---------------------

The table gives the largest difference between model and netlist, setup
or hold, for each functional port group. Every one is within 20 ps.

=========  ==========  ==========  ==========  ==========
Group      ais, ss     ais, ff     vde, ss     vde, ff
=========  ==========  ==========  ==========  ==========
west_in    9 ps        2 ps        9 ps        1 ps
west_out   2 ps        1 ps        2 ps        1 ps
east_in    5 ps        2 ps        6 ps        2 ps
east_out   3 ps        1 ps        3 ps        0 ps
apb_in     9 ps        2 ps        9 ps        2 ps
apb_out    11 ps       2 ps        11 ps       2 ps
=========  ==========  ==========  ==========  ==========

The scan groups differ by the insertion delay (1.3 to 4.2 ns) at every
corner. In ais and vde the constraints bound scan_in and scan_out with
``set_max_delay -ignore_clock_latency``, and a Liberty arc holds the
block's clock latency inside it, so no top can take it out. These ports
carry nothing in the functional modes. They are printed and not judged,
and a top times them with the shift model.

3.4 Clock latency
-----------------

The model writer gave each clock's tree path arcs the earliest and latest
sink of the whole clock: for clk_ais at ss, 0.50 ns at the leg enable flops
beside the multiplexer and 4.19 ns at the latest core register, against
3.79 to 3.93 ns at the registers behind the ports. A top that balances its
tree on those arcs would have been misled by up to 3.3 ns. The views now
rewrite the arcs from the rising and falling arrivals at the registers
behind the functional ports, taken midway between early and late, which is
the underated arrival. The timing arcs themselves are unchanged. The table
compares the model's latency at the top, without derate, with the
underated arrivals at those registers in the netlist.

=======  ======  =========  ===================  ===================  ==========
Plan     Corner  Clock      Model, min / max     Registers, min /     Difference
                            (ns)                 max (ns)             (ps)
=======  ======  =========  ===================  ===================  ==========
ais      ss      clk_ais    3.790 / 3.927        3.793 / 3.928        -4, -1
ais      ss      pclk       4.098 / 4.133        4.089 / 4.124        +9, +9
ais      ff      clk_ais    1.332 / 1.394        1.332 / 1.394        0, +1
ais      ff      pclk       1.457 / 1.472        1.456 / 1.471        +2, +2
vde      ss      clk_vde    3.767 / 3.904        3.771 / 3.905        -4, -2
vde      ff      clk_vde    1.328 / 1.391        1.328 / 1.390        0, +1
=======  ======  =========  ===================  ===================  ==========

pclk in vde equals pclk in ais. The ff model read against the ss netlist
fails the comparison in every group (``make views-compare-fault``).

4 Open points
=============

- The SRAM has a typical Liberty view only. Every figure through the
  macros at ss and ff is an estimate.
- The model writer leaves out exceptions given with ``-through`` or
  ``-to``. For the functional ports the comparison above shows no effect
  beyond 11 ps; the scan ports in ais and vde are not modelled usefully.
- The tt models and the shift model were linked and read, but not
  compared with the netlist.
- The database view is written in a schema that openroad does not read,
  so it is checked by its bytes only. The DEF is the view for open tools.
- The abstract's first line names the program that wrote it.
- clk_ais and clk_vde enter on met3 pins inside the met3 obstruction at
  the east face of the clock synthesizer's corner, so only abutment
  reaches them.

6 Run v3, release 1.2
=====================

Run v3 built, read back and compared the views within whole sign-off run
s9, a clean checkout of commit 5224629, whose layout gates the clock of
every memory port. Every read-back passed (``VIEWS READBACK PASS``), and
every spoiled copy failed its read-back.

6.1 Read-back
-------------

The abstract has 230 pins, all 230 compared with the DEF, none missing
and no shape different. Each of the seven models links with 235 library
pins and the abstract's pin set. KLayout read one top cell with 411
cells and the DEF's die area. The logical netlist equals the final netlist
less its 169 antenna diodes (109,243 instances), and the physical netlist
has as many instances as the DEF's 295,168 components. The scan chains
hold 21,810 flops. The table gives the timing read by sta from the
written SDC, the physical netlist and the SPEF, in ns. TNS was 0 in every
row, and each reading left 518 drivers unannotated.

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
ais    ss      +0.043      +0.478
ais    tt      +1.822      +0.244
ais    ff      +2.496      +0.138
vde    ss      +0.603      +0.478
vde    ff      +2.977      +0.138
shift  ss      +5.779      +0.398
=====  ======  ==========  ==========

Sign-off run s9 read +0.177 ns of setup in ais at ss on the same layout,
134 ps more than the hand-off views give. Run v4 traced the difference
(section 7.1).

6.2 Models against the netlist
------------------------------

The table gives the largest difference between model and netlist, setup
or hold, for each functional port group, with the top's 5 % derate on the
model. Every one is within 20 ps. The scan groups differ by the insertion
delay, as in v2, and are not judged.

=========  ==========  ==========  ==========  ==========
Group      ais, ss     ais, ff     vde, ss     vde, ff
=========  ==========  ==========  ==========  ==========
west_in    8 ps        1 ps        8 ps        1 ps
west_out   3 ps        1 ps        2 ps        1 ps
east_in    6 ps        1 ps        6 ps        1 ps
east_out   2 ps        0 ps        3 ps        0 ps
apb_in     6 ps        1 ps        6 ps        1 ps
apb_out    5 ps        1 ps        5 ps        1 ps
=========  ==========  ==========  ==========  ==========

The next table compares the models' clock tree path span, without
derate, with the underated arrivals at the registers behind the
functional ports.

=======  ======  =========  ===================  ===================  ==========
Plan     Corner  Clock      Model, min / max     Registers, min /     Difference
                            (ns)                 max (ns)             (ps)
=======  ======  =========  ===================  ===================  ==========
ais      ss      clk_ais    3.937 / 4.168        3.939 / 4.170        -3, -2
ais      ss      pclk       3.883 / 3.919        3.876 / 3.913        +6, +6
ais      ff      clk_ais    1.420 / 1.497        1.420 / 1.498        0, 0
ais      ff      pclk       1.400 / 1.415        1.400 / 1.415        0, 0
vde      ss      clk_vde    3.926 / 4.158        3.929 / 4.160        -3, -2
vde      ff      clk_vde    1.420 / 1.497        1.419 / 1.498        0, 0
=======  ======  =========  ===================  ===================  ==========

The open points of section 4 hold for v3 as well.

7 Run v4, release 1.3
=====================

Run v4 built, read back and compared the views from the final layout of
whole sign-off run s9 (commit 5224629) with the view scripts of commit
673df3e, in a fresh clone of commit de3dbdc: ``make views views-readback
views-compare views-readback-fault views-compare-fault`` (10 minutes at
four jobs), and ``make views-paths`` after the clone was brought to commit
451c8cc, which adds that target. The layout stages were not rerun. Every read-back passed, every model agreed
with the netlist within 11 ps, and every spoiled view and model failed as
required.

7.1 Cause of the v3 difference
------------------------------

The worst setup path of the v3 hand-off reading in ais at ss was not a
port path. It ran from ``u_sequencer.g_lane[1].u_lane.u_product_re.total1[16]``
to ``accumulator_re[35]`` of the same lane, at +0.043 ns, where sign-off
reads +0.180 ns. Read with the v3 constraints and sign-off's own SPEF of
the same layout, the path gave +0.180 ns and the whole reading +0.180 ns
of setup and +0.453 ns of hold, which are sign-off's figures. The
difference therefore lay in the parasitics. The table gives the path in
both readings, in ns.

=================================  ==============  ==============  ==========
Part of the path                   v3 SPEF         Sign-off SPEF   Difference
=================================  ==============  ==============  ==========
Launch clock at the register       4.3203          4.3533          -33 ps
Data arrival                       12.1518         12.0481         +104 ps
Capture clock at the register      12.5800         12.6082         -28 ps
Reconvergence credit               0.3501          0.3531          -3 ps
Setup time                         0.4750          0.4732          +2 ps
Slack                              +0.0433         +0.1800         -137 ps
=================================  ==============  ==============  ==========

The v3 SPEF, written by the router's own extractor, gave the short nets of
the path about 7 % more capacitance (the launch register's Q net 16.8
against 15.5 fF) and the long trunk net of ``clock_trunk_12_fan_buffer``
11 % less (213 against 240 fF). It held 4.93 million coupling
capacitances in 240 MB, against 3.17 million in 184 MB. The router's
extractor gave the same file from the database or from the DEF, and with
or without a process corner defined. The open timer's extraction of the
final DEF with the same rules and cut resistances is the sign-off SPEF of
s9 byte for byte, but for its date line, at all three RC corners.

The v3 constraints also named other reference pins than sign-off: for
clk_ais ``u_covariance.write_re[5]`` against sign-off's
``u_covariance.capture[0][721]``, and for pclk
``u_regs.u_status.destination_data[56]`` against ``u_regs.apb_prdata[13]``.
They were written in the router, which lacks the timer's inner commands,
and there the sign-off helper ranks the registers by its reduced rule. On
the ``dmd_ready`` path that moved the launch reference from 4.2597 to
4.2101 ns. The fix is the same for both: the parasitics and the
constraints are written by the open timer from the final DEF. The
constraints are written with ss, tt and ff loaded, so that one pin serves
every corner. The pins and their offsets from each corner's mean stand in
the integration notes (section 3); the largest offset is 4.0 ps.

7.2 Port groups against sign-off
--------------------------------

``make views-paths`` reads each port group's worst setup and hold path
twice at each corner: once as the sign-off session reads the layout (the
DEF, the mode's own constraints, one corner and the extracted SPEF), and
once as a stand-alone timer reads the hand-off views (the physical
netlist, the written constraints and the SPEF). Both readings found the
same start and end point for every group, and the worst slacks of the
first equal those of the sign-off report of s9. The table gives the
largest difference of each mode and corner over all port groups and the
whole design, hand-off minus sign-off, in ps.

=====  ======  ========  =============  =============  ====================
Mode   Corner  Paths     Setup          Hold           Worst setup / hold,
                                                       sign-off (ns)
=====  ======  ========  =============  =============  ====================
ais    ss      17        4.3            3.9            +0.177 / +0.453
ais    ff      17        4.2            3.8            +2.505 / +0.137
vde    ss      17        4.3            3.9            +0.633 / +0.453
vde    ff      17        4.2            3.8            +2.960 / +0.137
shift  ss      20        0.2            0.2            +5.781 / +0.453
shift  ff      20        3.5            3.2            +7.720 / +0.053
=====  ======  ========  =============  =============  ====================

In ais and vde the scan and asynchronous groups have no hold path, since
their hold is not checked. Every remaining difference is the offset of
the hand-off reference pin from the mean at that corner, where sign-off
takes the pin nearest that corner's mean: +4.0 ps for clk_ais and clk_vde
at ss moves every link path by 4.2 ps, and -3.3 ps for scan_clk at ff
every shift path by 3.5 ps. Paths between registers agree exactly.

7.3 Read-back
-------------

The table gives the timing read by sta from the written SDC, the physical
netlist and the SPEF, in ns, beside sign-off's report of s9.

=====  ======  ====================  ====================
Mode   Corner  Hand-off, v4          Sign-off, s9
               setup / hold          setup / hold
=====  ======  ====================  ====================
ais    ss      +0.173 / +0.453       +0.177 / +0.453
ais    tt      +1.816 / +0.233       +1.818 / +0.233
ais    ff      +2.509 / +0.137       +2.505 / +0.137
vde    ss      +0.628 / +0.453       +0.633 / +0.453
vde    ff      +2.964 / +0.137       +2.960 / +0.137
shift  ss      +5.781 / +0.453       +5.781 / +0.453
shift  ff      +7.720 / +0.050       +7.720 / +0.053
=====  ======  ====================  ====================

7.4 Models against the netlist
------------------------------

The comparison now covers the tt models and the shift model as well. The
ais and vde models have no arc on the scan ports (Hand-off views in the
integration notes), so a top over them must see no scan path, and every
such row reads none for the model. The netlist reading still times the
unused scan inputs against their latency-free bounds. In the shift model
the scan groups are compared as the others. The table gives the largest
difference between model and netlist, setup or hold, with the top's 5 %
derate on the model, in ps.

=========  =========  =========  =========  =========  =========  =========  =========
Group      ais, ss    ais, tt    ais, ff    vde, ss    vde, tt    vde, ff    shift, ss
=========  =========  =========  =========  =========  =========  =========  =========
west_in    7 ps       3 ps       2 ps       7 ps       3 ps       2 ps       10 ps
west_out   3 ps       1 ps       1 ps       2 ps       1 ps       1 ps       11 ps
east_in    7 ps       3 ps       1 ps       7 ps       3 ps       1 ps       11 ps
east_out   2 ps       1 ps       1 ps       2 ps       1 ps       1 ps       10 ps
apb_in     7 ps       4 ps       1 ps       7 ps       4 ps       1 ps       3 ps
apb_out    10 ps      5 ps       2 ps       10 ps      5 ps       2 ps       5 ps
scan_in    none       none       none       none       none       none       10 ps
scan_out   none       none       none       none       none       none       10 ps
=========  =========  =========  =========  =========  =========  =========  =========

The models' clock tree path arcs agreed with the underated arrivals at
the registers behind the ports within 8 ps in every reading.

7.5 Must-fail runs
------------------

``make views-compare-fault`` times the ais ss netlist reading against the
ff model, which failed (8 rows missed), and against a copy of the ss
model in which ``scan_in[0]`` carries the arcs of ``dmd_ready``, which
failed on that row (``MISS (a scan path through the functional model)``).
``make views-readback-fault`` failed each of its seven spoiled views with
its own message, as in v3.

7.6 Open points
---------------

- The hand-off constraints name one pin for all corners, so a stand-alone
  reading differs from sign-off's by up to 4.3 ps.
- The flow's own stage reports (route, ECO, route check) still extract
  with the router's extractor, and read ais at ss about 120 ps worse than
  sign-off.
- The SRAM has a typical Liberty view only, so every figure through the
  macros is an estimate, as in v2 and v3.
- The tt models and the shift model have no must-fail run of their own;
  the comparison fault runs use the ais models at ss and ff.

8 Run v6, release 1.4
=====================

Run v6 rebuilt and compared the views from the final layout of whole
sign-off run s10 (commit 1b1df06; its own views are run v5) with the view scripts of commit
b130039, in a fresh clone of that commit: ``make views views-compare
views-compare-fault views-paths`` (9 minutes at six jobs). The layout
stages were not rerun. Every model agreed with the netlist within 9 ps,
and both must-fail runs failed as required.

8.1 Cause of the s10 difference
-------------------------------

In s10 the ais and vde models at ss read the hold of ``dmd_ready`` 49 ps
tighter than the netlist, and the shift model 56 ps. The model writer's
session, timed alone on the s10 layout, found the earliest path from
``dmd_ready`` through the o22ai_1 ``remap12753`` (pin B2 to Y) to
``u_egress.dmd_data[51]``, with +0.948 ns of hold slack at a fixed input
delay. The netlist reading gave the same path +1.023 ns, and its worst path
ran through the nor2_4 ``remap12628`` to the same register at +1.000 ns.
Every stage of the two readings agreed within 0.3 ps but one: the early
arc B2 to Y of ``remap12753`` took 0.113 ns in the writer's path and
0.194 ns in the netlist's, at the same input slew (0.074 ns) and load
(3.6 fF). The writer's own delay report of that arc gives 0.194 ns, the
table's value.

The writer's timer takes the inputs of a gate that carry one signal as
switching together, and the two inputs of ``remap12753`` were taken so.
Sign-off, and a top that times the block flat, take each input alone. With
each input timed alone in the writer's session the path reads +1.007 ns,
the netlist's path within the 7 ps by which the clock trees of the two
readings differ there. The models are now written so; the setting stands
with the tool's other files, as the tool notes describe.

A second writer, that of the open timer, was tried on the same layout for
the ais model at ss. It wrote scalar setup and hold constraints, without
the slew axes, and the model read 0.23 to 0.36 ns more slack than the
netlist on the input groups and the clock latencies 30 to 118 ps early. It
is not used.

8.2 Models against the netlist
------------------------------

The table gives the largest difference between model and netlist over all
port groups of each model, setup and hold, with the top's 5 % derate on the
model, in ps, and that of ``east_in`` hold in s10 beside it.

=====  ======  =========  =========  ===================
Mode   Corner  Setup      Hold       east_in hold in s10
=====  ======  =========  =========  ===================
ais    ss      -6         +7         -49
ais    tt      -3         +2         -16
ais    ff      -2         +1         -6
vde    ss      -6         +7         -49
vde    tt      -3         +2         -16
vde    ff      -2         +1         -6
shift  ss      -9         +7         -56
=====  ======  =========  =========  ===================

``east_in`` hold now reads +7 ps in ais and vde at ss and +1 ps in shift.
The scan rows of the ais and vde models read no path through the model,
as in v4. The clock tree path arcs agreed with the underated arrivals at
the port registers within 8 ps in every reading.

8.3 Must-fail runs and port groups
----------------------------------

``make views-compare-fault`` failed against the ff model (8 rows missed)
and against the copy of the ss model with a scan arc, on that row.
``make views-paths`` found the same start and end point for every port
group in both readings, with the largest difference 0.6 ps in ais and vde
at ss, 2.3 ps at ff, 3.0 ps in shift at ss and 2.6 ps at ff. The read-back
targets were not run in v6; whole sign-off run s11 runs them.
