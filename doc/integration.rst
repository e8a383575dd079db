.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

=================
Integration notes
=================

Illampu-BF is delivered to chip integration as one hard macro,
``illampu_bf``, of 2,798.88 x 1,865.92 um on sky130hd. Its north-west
450 x 450 um belongs to the clock synthesizer, which drives clk_ais and
clk_vde into the block on that corner's east face. The other pins stand on
the die edges that face the partners, and the grid is fed at its strap ends
on the edges. The block is delivered as release 1.7, whose base layers
are laid out from its own RTL, with STATUS[6] (section 8); its signing
run is s18 (section 10). Release 1.2 gates the clock of every memory
port, and its power on the sustained workload is 141.4 mW (section 6);
release 1.6 reads 145.3 mW in run s16 and release 1.7 154.1 mW in run
s18.
Each figure below names the run and the commit that made it.

1 Hand-off views
================

``make views`` builds every view from the final layout database, the
repository and the installed tools, into build/illampu_bf/views/.
``make views-readback`` reads each view back with the open tool that
consumes it, and ``make views-compare`` times a top over every timing
model (ais and vde at ss, tt and ff, shift at ss) against the final
netlist and its SPEF. Run v4 built, read and compared them from the layout
of whole sign-off run s9 (release 1.2, commit 5224629) with the view
scripts of release 1.3, and the record Hand-off views gives its figures
beside those of v3 and v2. The table lists the files.

=====================  ========================================  ==================================================
View                   File                                      Content
=====================  ========================================  ==================================================
Layout database        illampu_bf.odb, illampu_bf.def            routed and filled final layout
GDS                    illampu_bf.gds                            merged with the cell and SRAM layouts
Netlist                illampu_bf.v                              logic cells and SRAMs, no supply connections
Physical netlist       illampu_bf_physical.v                     every cell (taps, fill, decap, diodes), VPWR, VGND
Abstract (LEF)         illampu_bf.lef                            pins as drawn, VPWR and VGND straps on met4, met5
Timing model           illampu_bf_MODE_CORNER.lib                ais and vde at ss, tt, ff; shift at ss
Parasitics             illampu_bf_RC.spef                        RC corners min, nom and max
Constraints            illampu_bf_MODE.sdc                       ais, vde and shift after the clock tree
Pin order              flow/pin_order.txt (committed)            every port's edge, order, layer and offset
Scan chain order       illampu_bf_scan_chains.txt                every chain's ports and flops in shift order
=====================  ========================================  ==================================================

The SPEF goes with the physical netlist, because it names the antenna
diodes, which the logical netlist leaves out. It is extracted from the
final DEF as sign-off extracts it, and equals the sign-off command's own
SPEF of the same layout but for its date line (run v4).

2 Pins
======

The pin order gives every one of the 228 signal pins its edge, its place
along that edge, its layer, its offset and its size. The floorplan stage
places the pins from it alone and the floorplan check holds the layout to
it within 0.05 um, so partners can plan their wires from it. Each
interface stands on the edge that faces its partner, as the table shows.
Offsets are pin centres, measured along x on the north and south edges and
along y from the die's south edge on the west and east edges and on the
keep-out face.

===================  ============================  ==========  =====  ====  ======================  ============
Interface            Ports                         Edge        Layer  Pins  Offsets (um)            Size (um)
===================  ============================  ==========  =====  ====  ======================  ============
Channelizer          chn_*                         West        met3   38    453.22 to 719.10        0.80 x 0.30
Demodulators         dmd_*                         East        met3   68    729.98 to 1,025.78      0.80 x 0.30
APB, clock, resets   apb_*, pclk, presetn, rst_n   North       met2   85    451.95 to 793.73        0.14 x 0.49
Scan                 scan_*                        South       met2   35    34.73 to 2,210.07       0.14 x 0.49
Synthesizer clocks   clk_ais, clk_vde              Keep-out    met3   2     1,640.92 and 1,660.92   2.00 x 0.30
                                                   east face
===================  ============================  ==========  =====  ====  ======================  ============

Within an interface the ports follow in name order, buses by bit. pclk
stands at 785.45 um on the north edge and scan_clk at 34.73 um on the
south edge. The two clock pins are centred 2 um east of the keep-out face
(x = 452 um), so each stands 1 um clear of it, and they lie 20 um apart.
Signals use met1 to met4 only.

3 Port budgets
==============

The port budgets of the specification (section 2) are input and output
delays counted from the mean clock arrival at the block's port registers.
The table gives the largest delay of each interface in each timing mode,
in ns, with the clock it is counted against. The smallest delay is 0 ns on
every timed port.

==============  ==========================================  =============  =============  ==============
Interface       Ports                                       ais            vde            shift
==============  ==========================================  =============  =============  ==============
West            chn_valid, chn_first, chn_chan, chn_data    clk_ais 3.9    clk_vde 4.4    scan_clk 16.0
                in; chn_ready, chn_plan out
East            dmd_ready in; dmd_valid, dmd_data,          clk_ais 4.7    clk_vde 5.3    scan_clk 16.0
                dmd_plan out
APB             apb_* in and out                            pclk 8.0       pclk 8.0       scan_clk 16.0
Scan            scan_in in, scan_out out                    scan_clk 16.0  scan_clk 16.0  scan_clk 16.0
Asynchronous    chn_plan_ack, dmd_plan_ack, rst_n,          8.68 bound     9.765 bound    scan_clk 16.0
                presetn in
Static          scan_mode, scan_en                          held at 0      held at 0      held at 1
==============  ==========================================  =============  =============  ==============

In ais and vde the scan ports are bounded to 16 ns plus one core period
and the asynchronous inputs to one core period, without a hold check,
because they end in unused scan inputs, chain ends or synchronizers.

Every input is driven by sky130_fd_sc_hd__buf_4 (pin X), the clock inputs
included, so the synthesizer's outputs are taken as that cell. The outputs
are loaded with 10 fF, except ``dmd_valid``, ``dmd_data`` and
``dmd_plan``, which cross the die to the demodulators and are loaded with
50 fF. The clocks carry the margins below, with a 5 % OCV derate (0.95
early, 1.05 late) on every cell and wire, 10 % on the SRAM cells, whose
view is typical only, and a 1.5 ns transition limit.

==========  ==========  ==================  =================
Clock       Period      Setup uncertainty   Hold uncertainty
==========  ==========  ==================  =================
clk_ais     8.680 ns    0.26 ns             0.05 ns
clk_vde     9.765 ns    0.29 ns             0.05 ns
pclk        20.000 ns   0.60 ns             0.05 ns
scan_clk    40.000 ns   1.20 ns             0.05 ns
==========  ==========  ==================  =================

The constraints count every delay of a clock from the clock pin of one
register, the reference pin, whose arrival (midway between early and
late) lies nearest the mean over the clock's rising-edge registers. The
written constraints name that pin in each ``set_input_delay`` and
``set_output_delay`` (``-reference_pin``), so a stand-alone timer counts
the budget from the pin's propagated arrival, late for the largest delay
and early for the smallest, with the constraints' derates and no
reconvergence credit, as sign-off does. Sign-off chooses the pin at each
corner on its own. The views are written with ss, tt and ff loaded, and
name the pin nearest the mean at all three, which lies within 4 ps of each
corner's mean. In ais and vde scan_clk reaches no register, so its
budgets count from the clock's edge. The table gives the pins of run v4
and their arrival against the mean at each corner.

=========  =========  ==========================================================  ==================
Clock      Modes      Reference pin                                               ss / tt / ff (ps)
=========  =========  ==========================================================  ==================
clk_ais    ais        ``u_engine.coef_im[3][14]$_DFFE_PP_/CLK``                   +4.0 / +1.3 / -4.0
clk_vde    vde        ``u_engine.coef_im[3][14]$_DFFE_PP_/CLK``                   +4.0 / +1.3 / -4.0
pclk       ais, vde   ``u_regs.u_status.destination_data[17]$_DFFE_PN0P_/CLK``    +0.8 / -0.6 / -1.0
scan_clk   shift      ``u_egress.dmd_data[54]$_DFFE_PN0P_/CLK``                   -0.1 / +3.4 / -3.3
=========  =========  ==========================================================  ==================

A top that times the block's netlist with these constraints must
propagate its clocks into the block, so that the reference pin sees the
block's own tree, and apply the block's derates to it. A partner meets its
budget when its own registers see the same edge as the reference pin,
that is, when its clock latency is balanced to the block's mean arrival.
A partner clocked with less latency gains the difference for setup and
must add it as hold margin, since the smallest delay at the port is 0 ns.
Read so, with the hand-off SPEF, every port group's worst setup and hold
path in ais, vde and shift at ss and ff is the one that sign-off's own
reading of the layout finds, with the same start and end, within 4.3 ps of
its slack, so the worst setup and hold of each mode and corner are within
4.3 ps of sign-off's (run v4).

4 Clocks
========

clk_ais (115.2 MHz) and clk_vde (102.4 MHz, asynchronous to clk_ais) enter
from the synthesizer on the keep-out's east face. The glitch-free
multiplexer of the two stands beside that face, followed by the core scan
multiplexer, which gives clk_core, and two root buffers. pclk (50 MHz)
enters on the north edge and has a scan multiplexer of its own. scan_clk
(25 MHz) enters on the south edge and clocks every scanned flop in scan
mode (specification, sections 8.1 and 10.2).

The plan selects the multiplexer leg, and a plan change leaves no clk_core
phase under 4.34 ns (section 7). Each leg synchronizes the other's enable
on its own clock, so both clocks must run whenever a plan change can start,
that is, while rst_n is high. Only while rst_n is low may clk_vde stop, in
its low phase, and the core then restarts on clk_ais.

The specification limits the clk_core tree, from the clk_ais and clk_vde
pins to every sink, to 4.5 ns of insertion delay and 0.6 ns of skew in both
plans. The limits hold the latest rising arrival and the spread of arrivals
with the constraints' 5 % late derate, and ss binds. The table gives the
clock report of run s10 (release 1.4, commit 1b1df06) over all clk_core
sinks, in ns, with wires extracted as sign-off extracts them. A top
balances against the underated arrivals. The layout of release 1.3 (run
s9) read 4.441 and 4.430 ns of insertion at ss.

====  ======  ==============  ==============  ==============  =====  ==============
Plan  Corner  Underated       Underated       Derated         Skew   Run
              earliest        latest          latest
====  ======  ==============  ==============  ==============  =====  ==============
ais   ss      3.667           4.065           **4.269**       0.418  s10, 1b1df06
vde   ss      3.644           4.043           **4.245**       0.418  s10, 1b1df06
ais   tt      1.976           2.255           2.367           0.293  s10, 1b1df06
vde   tt      1.969           2.248           2.360           0.293  s10, 1b1df06
ais   ff      1.300           1.511           1.586           0.222  s10, 1b1df06
vde   ff      1.296           1.507           1.583           0.222  s10, 1b1df06
====  ======  ==============  ==============  ==============  =====  ==============

The memory clock pins are among the sinks, each behind its port's clock
gate, which stands beside the pin in place of a tap buffer. Release 1.1
had 4.392 ns of insertion and 0.457 ns of skew at ss.

The skew and the insertion delay meet their limits at every corner. The
pclk and scan_clk trees are timed by sign-off, but their latency is not
reported.

The timing models hold the routed tree in their arcs, so a top must time
them with propagated clocks. With ideal clocks the timer takes the tree
path out of each arc, the longest out of the late ones and the shortest
out of the early ones, and an early arrival can then lie after the late
one. Each model's clock tree path arcs give the span of rising and falling
arrivals, without derate, at the registers behind the functional ports,
so a top balances its tree on them. The table gives the rising span of
run v3 at the top, with the buf_4 driver at the clock pin.

=======  ======  =========  ==================  ==================
Plan     Corner  Clock      Earliest (ns)       Latest (ns)
=======  ======  =========  ==================  ==================
ais      ss      clk_ais    3.937               4.168
vde      ss      clk_vde    3.926               4.158
ais      ff      clk_ais    1.420               1.497
vde      ff      clk_vde    1.420               1.497
either   ss      pclk       3.883               3.919
either   ff      pclk       1.400               1.415
=======  ======  =========  ==================  ==================

The models carry sign-off's derates in their setup, hold, period and
pulse-width arcs, and none in their clock-to-output and clock tree path
arcs. A top applies ``set_timing_derate -early 0.95`` and ``-late 1.05``
to cell and net delays, the block instance included, and no further
derate to the block's check arcs. Read so, every port group of every
model agreed with the final netlist and its SPEF within 9 ps, in ais and
vde at ss, tt and ff and in shift at ss (run s11, commit b130039). The
models time each input of a gate alone, as sign-off and a flat reading of
the block do; a writer that takes two inputs carrying one signal as
switching together read the hold of ``dmd_ready`` up to 56 ps tighter
(run s10). Without the top's derate
the outputs read 0.10 to 0.37 ns optimistic. The models have no driving
cells, so the top applies its own.

The ais and vde models have no timing arc on ``scan_in`` and
``scan_out``. In those modes scan_en holds every scan flop on its D
input, and the block's own constraints bound the scan ports without
clock latency, which a Liberty arc always contains. A top over a
functional model therefore sees no scan path, and times scan_in and
scan_out with the shift model, whose scan groups agreed with the netlist
within 9 ps at ss (run s11).

5 Clock synthesizer keep-out
============================

The north-west corner, from x = 0 to 450 um and y = 1,415.92 to
1,865.92 um, belongs to the clock synthesizer. None of the block's cells,
routing or grid lie there. The layout carries a placement blockage and
routing blockages on met1 to met5 over it, and the met4 and met5 straps
stop at its edges. The SoC must keep its own cells, wires and grid out of
the corner on every layer, met5 included, and place only the synthesizer
there.

The abstract does not show the corner as free. It blocks nwell, pwell,
li1 and met1 to met4 over the whole outline, the corner included. On met5
it shows only the supply straps, none of which enters the corner. The two
clock pins lie inside the met3 obstruction, 1 um east of
the face, so a router cannot reach them. The synthesizer's outputs must
meet them by abutment, with its met3 wires drawn up to the pins, and the
synthesizer must be allowed to overlap the block's obstruction in the
corner.

6 Power
=======

The grid has met1 rails on every row, vertical met4 straps and horizontal
met5 straps, and is fed only at the strap ends on the die edges. The SoC's
ring must reach those ends. The table gives the straps (specification,
section 10.3) and their ends as the floorplan stage lists them for the
IR-drop check.

=====  ==========  ===========  =======================  =================  =====================
Layer  Direction   Width (um)   Pitch (um)               Ends on            Ends, VPWR / VGND
=====  ==========  ===========  =======================  =================  =====================
met4   vertical    1.6          27.14                    south and north    189 / 188
met5   horizontal  1.6          27.145, VPWR and VGND    west and east      121 / 120
                                pairs 3.4 um apart
=====  ==========  ===========  =======================  =================  =====================

The north ends of met4 start east of the keep-out (x = 464 um), and the
west ends of met5 stop below it (y = 1,404 um). The abstract shows the
straps as VPWR and VGND pins on met4 and met5, and met5 is open between
them for the chip's connections.

The specification limits the block's static IR drop to 2 % per rail,
counted from its strap ends with every end held at the supply. Sign-off
run s3 measured 0.70 % (12.7 mV) on the layout of 7698ed0. In a hierarchy
the drops of the levels add, so the chip's own limit must be shared out
between them. The drop of the SoC's ring and grid up to the strap ends and
the block's share, up to 2 %, must fit it together. Run s9 measured
0.43 % on VPWR and 0.41 % on VGND on the layout of release 1.2.

The block draws 141.4 mW on the sustained workload at tt (run s9), against
195.5 mW in release 1.1. The table gives the sign-off command's split.

==============================  ==============  ==============
Part                            Release 1.1     Release 1.2
==============================  ==============  ==============
Memory arrays, 6 mW each        54.0 mW         54.0 mW
Memory view (clock pins)        57.4 mW         3.9 mW
Flip-flops                      47.3 mW         47.3 mW
Clock tree buffers and gates    32.0 mW         31.6 mW
Other cells                     4.8 mW          4.6 mW
Total                           195.5 mW        141.4 mW
==============================  ==============  ==============

Each memory port is clocked only on the edges at which it is selected,
and port 0 on the edge after each access as well. The memory view charges
its energy on every clock edge, so the saving rests on that typical-only
view, and the power of a real macro whose clock stops is not modelled.

7 Resets and plan changes
=========================

rst_n and presetn are asynchronous, active low and independent. Each
asserts at once and releases through a two-stage synchronizer in its own
domain. The table gives what each reset does alone (specification,
sections 9 and 11.4, and port and register behaviour, section 4).

=======  =======  ==================================================================
Reset    Minimum  Effect alone
=======  =======  ==================================================================
rst_n    100 ns   Clears the core and both multiplexer legs at once. ``dmd_valid``
                  and ``chn_ready`` fall and the word offered is lost. After the
                  release every memory is cleared (512 cycles, weights included),
                  the configuration is sent again and the links open on AIS once
                  both acknowledges equal AIS, at most 700 cycles after the later
                  of the release and the acknowledges. If CTRL[0] asks for VDE,
                  the core then changes plan as below and the links first open on
                  VDE. APB accesses during rst_n complete normally, and
                  WEIGHT_DATA and DEBUG_ADDR writes complete with
                  ``apb_pslverr`` high. A WEIGHT_DATA write that reaches the
                  core after the release waits until the weight clear has ended
                  and is kept.
presetn  100 ns   Holds ``apb_pready`` low, returns every register to its reset
                  value and clears IRQ_STATUS. A transfer in flight is lost. After
                  the release the reset configuration is sent to the core, and a
                  core on VDE changes plan to AIS. The first access in the cycle
                  after the release completes normally after one wait state.
=======  =======  ==================================================================

Both together act as rst_n followed by the configuration transfer. In
scan mode the synchronizers are bypassed and both resets act directly on
every flop.

A plan change starts with a write of CTRL[0] that differs from the active
plan, or with presetn alone. Each link partner follows ``chn_plan`` or
``dmd_plan`` (specification, section 8.2).

1. ``chn_ready`` falls. A word offered on ``dmd_data`` stays offered until
   taken, and then ``dmd_valid`` stays low.
2. ``chn_plan`` and ``dmd_plan`` change to the new plan. Each partner
   changes its clock to the plan's and then drives its acknowledge
   (``chn_plan_ack``, ``dmd_plan_ack``) to the same value.
3. Once both acknowledges equal the new plan, the core clock changes
   source. A partner that never acknowledges stalls the change.
4. With the edges of the new clock numbered from 0, the plan-change
   descriptor is offered from edge 643, by edge 700 at the latest, and a
   beat can first be taken on edge 644.

The partial snapshot, the window and the words not yet offered are
dropped. Weights and configuration are kept. The acknowledges are levels
taken by synchronizers and may change at any time, and a partner with no
clock to change may tie its acknowledge to the plan output. The
mode-switch test ran sixteen seeds of fourteen switches each, alternately
to VDE and to AIS, while beams were streaming and bursts were opening and
closing on many cells of both plans, with every cell's weights loaded.
Every east-link word after each switch (beam samples, burst descriptors
and plan-change words) was compared with the reference model, and every
word once offered stayed unchanged until it was taken. Its points include
a switch during an engine update, one that stops the old clock inside an
engine cell write, one during WEIGHT_DATA writes, one with a burst
descriptor held by ``dmd_ready`` low, one with the east link held, and a
switch back requested while the previous switch settles. The table gives
its figures (Mode-switch results).

==========================  ===========  ==============  =================  ========================
Direction                   Reopen edge  Beams resume    Shortest clk_core  Run
                                         (cycles)        phase (ns)
==========================  ===========  ==============  =================  ========================
Either way                  644          687 to 740      4.340              mode switch of 80ac96c,
Switch back while settling  644          1,412 to 1,451  4.340              RTL and final netlist of
                                                                            run s9 (5224629)
Limit                       644          4,000           4.34               specification
==========================  ===========  ==============  =================  ========================

The switch-back row counts from the first edge of the first switch's
clock through the second switch. All 155,152 beam samples, 11,686 burst
descriptors and 224 plan-change words equalled the model's. A switch that
ends an engine update publishes nothing, and may leave one cell with new
weights in its first elements and old ones in the rest, whose beams use
those mixed weights until the cell is written again (specification,
section 6.3). Software learns of it from STATUS[6] (section 8.1). Both
runs are in zero delay. No switch met a full window, a reset or a CTRL
write of the same plan during the change.

8 Registers and software
========================

The registers are those of the specification, section 4, and their
behaviour against traffic is given in port and register behaviour,
section 2. STATUS[6] came with release 1.5; every other field and
register is that of release 1.4, also in release 1.7.

8.1 Update cut
--------------

STATUS[6], update cut, reads 1 from a plan change that ends an engine
update in progress, with or without a cell's weight write cut, until the
next engine update completes, the one that UPDATES counts, and it reads 0
after rst_n. A plan change outside any update leaves it as it is. It lags
the core by up to 200 core cycles, as the other read-only bits do, and
raises no interrupt.

Software that needs whole cells reads STATUS after every plan change, once
STATUS[0] shows the new plan and STATUS[1] is low, or once IRQ_STATUS[2]
is set. Such a read includes the change (port and register behaviour,
section 2.6). When STATUS[6] reads 1, the cells may hold the weights of
two updates and one cell may hold mixed weights. Software then rewrites
the weights, or leaves CTRL[2] set so that the engine runs a new update at
the next bank swap. A WEIGHT_DATA write leaves STATUS[6] at 1, so software
that rewrites the weights itself keeps its own record that it has done so.
STATUS[6] is cleared only by a completed update or rst_n.

Release 1.4 has no STATUS[6]. The bit reads 0 there, as every field not
listed does, and the ID is the same (section 8.2), so on a block of
unknown release a 0 in STATUS[6] does not show that no update was cut.
Software that must also run on 1.4 keeps the inference from UPDATES and
STATUS[3] that 1.4 required, or rewrites the weights after every plan
change. A block that has once read STATUS[6] as 1 is of release 1.5 or
later.

8.2 Release identification
--------------------------

ID reads 0x1BF0_0103 in releases 1.4 to 1.7, with 0x1BF001 in [31:8]
and LANES in [7:0]. It has no revision field, so software cannot tell
the releases apart by reading it. Every bit of ID is already assigned.

A later release that changes the base layers can add a revision field
and leave ID as it is, so that software that compares ID whole still
matches. The offsets 0x014 to 0x01C are free. A read-only REVISION
register at 0x014 can hold the base-layer release in [7:4] and the metal
revision in [3:0]. Each bit of [3:0] should come from a tie cell laid in
the base layers for it (a conb_1, whose HI or LO output the metal
connects), so that each metal-only release can step the field in the
metal masks alone. On releases 1.4 and 1.5 a read of 0x014 completes with
``apb_pslverr`` high and reads 0, which tells them from any release that
has the register.

9 Scan
======

The scan ports are scan_clk, scan_mode, scan_en, scan_in[15:0] and
scan_out[15:0]. Shift runs with scan_mode and scan_en high, scan_clk at
25 MHz, and rst_n and presetn held high, since in scan mode they act
directly on every flop. Every flop except those of the clock multiplexer
and the reset synchronizers of the clock and reset unit is scanned, the
two peer-reset synchronizers of the register unit included, so 18
functional flops stand outside the chains, and the 158 spare flip-flops
hold no function. The clock gates take their test enables from scan_en.
The 21,899 scan flops of release 1.7 are stitched by placed location into
16 chains of 1,368 or 1,369 flops, core flops first. The chains pair the
ports by position along the south edge, not by index, as the stitch
report of layout run l13, the layout of release 1.7, lists them.

=====  ===========  ============  =====  =====  ===========  ============  =====
Chain  Input        Output        Flops  Chain  Input        Output        Flops
=====  ===========  ============  =====  =====  ===========  ============  =====
0      scan_in[1]   scan_out[4]   1,368  8      scan_in[6]   scan_out[6]   1,369
1      scan_in[5]   scan_out[10]  1,369  9      scan_in[7]   scan_out[2]   1,368
2      scan_in[10]  scan_out[8]   1,369  10     scan_in[3]   scan_out[15]  1,369
3      scan_in[9]   scan_out[1]   1,368  11     scan_in[15]  scan_out[0]   1,369
4      scan_in[2]   scan_out[7]   1,369  12     scan_in[0]   scan_out[3]   1,368
5      scan_in[8]   scan_out[11]  1,369  13     scan_in[4]   scan_out[14]  1,369
6      scan_in[11]  scan_out[13]  1,368  14     scan_in[14]  scan_out[12]  1,369
7      scan_in[13]  scan_out[5]   1,369  15     scan_in[12]  scan_out[9]   1,369
=====  ===========  ============  =====  =====  ===========  ============  =====

The pairing and the order follow the placement, so they hold for this
layout only and are taken from the stitch report of the layout delivered.

Shift is one of the three timing modes of sign-off. In s9 it has
+5.781 ns of setup and +0.453 ns of hold at ss, and hold at ff is
+0.053 ns or more in every mode. The scan shift simulation of the final
netlist passed every bit through all 16 chains in s8 and s9. Capture
(scan_mode high, scan_en low) is not a signed-off mode (specification,
section 8.4). A path inside the core or inside the APB domain runs through
the same tree as in the functional modes, so its functional setup and its
hold at ss and ff also bound it in capture at 40 ns. Paths between the APB
domain and the core are not checked for capture, since no mode times their
hold with both ends on scan_clk, and a pattern that captures across that
boundary can fail on the tester. scan_en is a constant in every
signed-off mode, so its own timing into the scan enables and the
clock-gate test enables is not checked either.

10 Open items
=============

Whole sign-off run s18 from a clean checkout of the release commit is
the signing run of release 1.7; its verdict and figures stand in the
README and in its run record. Three rows stand in the pending list: the
clock plan's insertion target of 4.25 ns, missed in ais at ss (4.283 ns
in layout run l13); the first beam sample of a snapshot whose first
beat comes one to four cycles after a weight write to a cell of pass 0
is granted outside a pass start, 79 to 82 cycles against 44; and the
update cut, weight grant, configuration sampling, burst state and first
sample benches, which sign-off's bench and gate simulation checks do not
run, so the project's own targets run them. Release 1.6 was signed off
by whole run s17 on commit 3774418.
Whole sign-off run s9 on commit 5224629 (release 1.2) gave SIGNOFF PASS
with the power goal of 166 mW met. Release
1.1 (commit 67d4c12, run s8) stays buildable from its commit. The two
items that run s4 (commit da2cad2) left open were closed in 1.1: clock
slew at three SRAM taps (1.556 ns against 1.5 ns), by a repeater on the
far macro branch in the ECO stage, and six ct.1_b contact markers, by a
cell LEF for the layout stages that blocks contacts the kit's cells draw
but its LEF omits.

The hand-off views of run v3 have these weaknesses (Hand-off views,
section 6).

- The SRAM has a typical Liberty view only. Every model and SPEF figure
  through the macros at ss and ff is an estimate, and so is the memory
  power with its clock gated.
- The model writer leaves out exceptions given with ``-through`` or
  ``-to``. The functional ports agree with the netlist within 8 ps, but
  the scan ports of the ais and vde models do not (section 4).
- The abstract blocks the keep-out, and only abutment reaches the clock
  pins (section 5).
- With the hand-off SPEF and SDC the worst setup slack in ais at ss is
  +0.043 ns, against +0.177 ns in sign-off on the same layout. The
  difference was not traced.
- The tt and shift models were read back but not compared with the
  netlist.
- Insertion at ss keeps 0.059 ns to its limit.
