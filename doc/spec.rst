.. ============================================================================
.. spec.rst : Illampu-BF beamformer specification
.. ============================================================================

=======================================
Illampu-BF multibeam receive beamformer
=======================================

1 Design
========

Illampu-BF forms 16 x LANES beams per channel from the snapshots of a
4 x 8 element VHF array and detects AIS and VDE bursts in them. The
channelizer delivers one element sample per beat on the west link. The
block forms every beam of a snapshot in 512 cycles, tracks energy and
differential-phase Doppler per beam, and sends burst descriptors and the
samples of open bursts to the demodulators on the east link. A slower
loop accumulates the array covariance and refreshes the beam weights,
with nulls toward ship clusters outside each beam's footprint cell.

The block is one flat level, ``illampu_bf``, on sky130hd. LANES is 3,
which gives 48 beams per channel and nine memories; section 10 gives the
reason.

1.1 Rates
---------

The channel plan sets the core clock and the snapshot rate.

======  ==========  =========  ==================  =========================  ==========
Plan    Core clock  Period     Channels            Cycles per snapshot        Beam work
======  ==========  =========  ==================  =========================  ==========
AIS     clk_ais     8.680 ns   2 at 76.8 kS/s      750 (channels alternate)   512 cycles
VDE     clk_vde     9.765 ns   1 at 160 kS/s       640                        512 cycles
shift   scan_clk    40.0 ns    none                none                       none
======  ==========  =========  ==================  =========================  ==========

The block sustains one snapshot of beams every 512 cycles, and the first
beam sample of a snapshot that starts while the beam sequencer is idle
(section 5.2) leaves on ``dmd_data`` at most 44 cycles after the
snapshot's first beat is accepted, with beats back to back, also during
engine updates and WEIGHT_DATA writes. The one exception is a snapshot
whose first beat comes one to four cycles after a weight write to a cell
of pass 0 has been granted outside a pass start (section 6.4); it is
beamformed from the window once it is complete and the write's 36-cycle
wait has ended, and its first sample leaves 79 to 82 cycles after its
first beat.

2 Ports
=======

Every port is listed below. Ports of the west and east links are
synchronous to the core clock of the current plan, that is clk_ais in
AIS and clk_vde in VDE. Input drivers are taken as
sky130_fd_sc_hd__buf_4, and loads as 10 fF, or 50 fF on ``dmd_*``.

===============  =====  =====  ==========  =====================================================
Port             Dir    Width  Clock       Function
===============  =====  =====  ==========  =====================================================
clk_ais          in     1      .           AIS core clock, 115.2 MHz
clk_vde          in     1      .           VDE core clock, 102.4 MHz, asynchronous to clk_ais
pclk             in     1      .           APB clock, 50 MHz, asynchronous
scan_clk         in     1      .           scan shift clock, 25 MHz
rst_n            in     1      async       core reset, active low
presetn          in     1      async       APB reset, active low
chn_valid        in     1      core        beat valid
chn_first        in     1      core        beat carries element 0 of a snapshot
chn_chan         in     1      core        channel of the snapshot (AIS 0 or 1, VDE 0)
chn_data         in     32     core        element sample, I in [31:16], Q in [15:0]
chn_ready        out    1      core        beat accepted when valid and ready
chn_plan         out    1      core        plan requested of the channelizer (0 AIS, 1 VDE)
chn_plan_ack     in     1      async       plan the channelizer runs on
dmd_valid        out    1      core        word valid
dmd_data         out    64     core        word, kind in [63:62]
dmd_ready        in     1      core        word taken when valid and ready
dmd_plan         out    1      core        plan requested of the demodulators
dmd_plan_ack     in     1      async       plan the demodulators run on
apb_psel         in     1      pclk        APB3 select
apb_penable      in     1      pclk        APB3 enable
apb_pwrite       in     1      pclk        APB3 write
apb_paddr        in     12     pclk        byte address
apb_pwdata       in     32     pclk        write data
apb_prdata       out    32     pclk        read data
apb_pready       out    1      pclk        transfer complete
apb_pslverr      out    1      pclk        transfer error
apb_irq          out    1      pclk        interrupt, active high
scan_mode        in     1      static      test mode: scan_clk clocks every scanned flop
scan_en          in     1      scan_clk    shift enable
scan_in          in     16     scan_clk    chain inputs
scan_out         out    16     scan_clk    chain outputs
===============  =====  =====  ==========  =====================================================

The input and output delays of the links, from the mean clock arrival at
the port registers, are 3.9 ns (west) and 4.7 ns (east) in AIS, 4.4 ns
and 5.3 ns in VDE, 8 ns on ``apb_*`` and 16 ns on ``scan_*``.

3 Data formats
==============

3.1 West link
-------------

A snapshot is 32 beats, elements 0 to 31 in order. Element e sits at
column ``e % 8`` and row ``e / 8`` of the array, at half-wavelength
spacing in both directions. ``chn_data`` holds I in [31:16] and Q in
[15:0], both two's complement. ``chn_first`` is high on element 0 only.
``chn_chan`` is constant over a snapshot. Beats may have gaps.

A beat with ``chn_first`` high while a snapshot is incomplete drops the
incomplete snapshot, increments FRAME_ERRORS and starts a new one. A beat
with ``chn_first`` low while no snapshot is open is dropped and counted
the same way.

3.2 East link words
-------------------

Every word carries its kind in [63:62]. The time stamp is the number of
whole samples (snapshots) of that channel since the current plan
started, before this one, modulo 2^20, so the first snapshot of each
channel carries 0.

=====  =====================  =================================================================
Kind   Word                   Fields
=====  =====================  =================================================================
00     beam sample            [61] channel, [60:53] cell, [52] 1 (burst open) or 0 (raw mode
                              and burst closed), [51:32] time stamp, [31:16] I, [15:0] Q
01     burst descriptor       [61] channel, [60:53] cell, [52] 1 start or 0 end, [51:32] time
                              stamp, [31:24] Doppler average, [23:20] 0, [19:10] noise energy,
                              [9:0] sample energy
10     plan change            [61] new plan (0 AIS, 1 VDE), [60:0] 0
11     never sent
=====  =====================  =================================================================

3.3 Beam
--------

A beam sample of cell c is ``y = sum_e conj(w_c,e) * x_e`` over the 32
elements of one snapshot, accumulated exactly in 40 bits for each of I and
Q. ``conj(w) * x`` is ``(wi*xi + wq*xq) + j(wi*xq - wq*xi)``. The sample
is then ``sat16((acc + 2^(s-1)) >>> s)`` for each part, with s the
BEAM_SHIFT register (1 to 24), arithmetic shift, and saturation to -32768
to 32767. Each lane takes s once per beam, at the beam's element 0, so
every beam is rounded and shifted with one value of s.

3.4 Weight word
---------------

A weight is 32 bits: I in [31:16] and Q in [15:0], each Q1.15. Cell c
lies in lane ``c / 16`` at local index ``c % 16``. Its weights stand at
address ``(c % 16) x 32 + e`` of its lane's weight memory. After rst_n
every weight is 0.

3.5 Covariance words
--------------------

The covariance bank holds ``R_ij = sum_snapshots (x_i conj(x_j)) >>> k``
for i < j and the diagonal powers ``|x_i|^2 >>> k``, with k the COV_SHIFT
register (0 to 15) as the covariance unit takes it in the cycle after the
snapshot's first beat is captured. Every product of one snapshot is
shifted by that one k. Each part of each product is formed exactly (33
bits), shifted right arithmetically by k, and added to its 32-bit word
with saturation to -2^31 to 2^31 - 1. Word
``a(i, j) = i(63 - i)/2 + (j - i - 1)`` (0 to 495) holds the real part in
the real memory and the imaginary part in the imaginary memory. Word
``496 + m`` holds ``|x_2m|^2`` in the real memory and ``|x_2m+1|^2`` in
the imaginary one.

A bank of N snapshots at full scale cannot saturate when k is at least
``ceil(log2 N) + 1``, since one product part is at most 2^31. The bank
holds exactly COV_COUNT snapshots (section 6.2), so this rule holds for
the whole bank. Software must program k by it; a smaller k is allowed and
saturates as stated.

3.6 Burst state word
--------------------

The state of each (cell, channel) is one 32-bit word at address
``channel x 16 x LANES + cell`` of the state memory.

=======  ====================================================
Bits     Field
=======  ====================================================
[31:22]  previous phase, 1/1024 turn
[21:14]  Doppler average, signed, 1/1024 turn per sample
[13]     burst open
[12:10]  hangover count
[9:0]    noise energy, in units of 64 LSB of sample energy
=======  ====================================================

4 Registers
===========

The APB3 slave decodes ``apb_paddr[11:2]``; byte lanes are not used.
``apb_pready`` is high except during a WEIGHT_DATA or DEBUG_ADDR write,
which waits for the core (section 8.3), while presetn is low, and while
the APB reset synchronizer still holds the domain after presetn rises. An
access whose setup phase falls in the first pclk cycle after presetn ends
takes one wait state and completes with correct data. An access to an
address not listed, or a write to a read-only register, completes with
``apb_pslverr`` high, reads 0 and changes nothing. Unlisted fields read 0.

======  ===============  ====  ===========  ==================================================
Offset  Register         Type  Reset        Fields
======  ===============  ====  ===========  ==================================================
0x000   ID               RO    0x1BF0_0103  [31:8] 0x1BF001, [7:0] LANES
0x004   CTRL             RW    0x0000_0000  [0] plan (0 AIS, 1 VDE), [1] raw, [2] engine enable
0x008   STATUS           RO    0x0000_0000  [0] active plan, [1] switching, [2] links open,
                                            [3] engine busy, [4] frozen bank,
                                            [5] core in reset, [6] update cut
0x00C   IRQ_STATUS       W1C   0x0000_0000  [0] update done, [1] snapshot skipped,
                                            [2] plan switch done, [3] frame error
0x010   IRQ_ENABLE       RW    0x0000_0000  same bits as IRQ_STATUS
0x020   COV_COUNT        RW    0x0000_0040  [9:0] snapshots per bank, 1 to 1023 (0 reads as 1)
0x024   COV_SHIFT        RW    0x0000_0007  [3:0] product shift k
0x028   GRID_ORIGIN      RW    0xAAAA_8800  [15:0] u0, [31:16] v0, Q1.15
0x02C   GRID_PITCH       RW    0x5555_1000  [15:0] du, [31:16] dv, Q1.15
0x030   DETECT_LEVEL     RW    0x0010_0000  [31:0] spectrum threshold
0x034   MERGE_LIMIT      RW    0x0000_00E0  [7:0] correlation limit, 1/256
0x038   RESIDUAL_FLOOR   RW    0x0000_0100  [15:0] residual norm floor, Q1.15 squared units
0x03C   NEWTON_LIMIT     RW    0x0000_0008  [3:0] iterations, 1 to 8
0x040   BEAM_SHIFT       RW    0x0000_000F  [4:0] s, 1 to 24
0x044   BURST_CTRL       RW    0x0000_0323  [2:0] rise shift r, [6:4] noise shift a,
                                            [10:8] hangover h
0x048   BURST_FLOOR      RW    0x0000_0004  [9:0] minimum sample energy to open
0x04C   NOISE_INIT       RW    0x0008_0008  [9:0] AIS, [25:16] VDE initial noise energy
0x060   WEIGHT_ADDR      RW    0x0000_0000  [4:0] element, [12:5] cell
0x064   WEIGHT_DATA      WO    .            write: weight word to WEIGHT_ADDR, then element + 1,
                                            read: 0, without ``apb_pslverr``
0x068   DEBUG_ADDR       RW    0x0000_0000  write: read word [8:0] of the frozen bank
0x06C   DEBUG_DATA_RE    RO    0x0000_0000  real memory word of the last debug read
0x070   DEBUG_DATA_IM    RO    0x0000_0000  imaginary memory word of the last debug read
0x080   CLUSTER_0        RO    0x0000_0000  [15:0] u, [31:16] v, Q1.15
0x084   CLUSTER_1        RO    0x0000_0000  as CLUSTER_0
0x088   CLUSTER_2        RO    0x0000_0000  as CLUSTER_0
0x08C   CLUSTER_3        RO    0x0000_0000  as CLUSTER_0
0x090   CLUSTER_COUNT    RO    0x0000_0000  [2:0] clusters found in the last update
0x0A0   SNAPSHOTS        RO    0x0000_0000  [31:0] snapshots accepted
0x0A4   SKIPS            RO    0x0000_0000  [15:0] snapshots the covariance unit skipped
0x0A8   UPDATES          RO    0x0000_0000  [15:0] engine updates completed
0x0AC   FRAME_ERRORS     RO    0x0000_0000  [15:0] framing errors
0x0B0   DESCRIPTORS      RO    0x0000_0000  [31:0] burst descriptors issued by the detector,
                                            those that a plan change drops before they
                                            are offered included
======  ===============  ====  ===========  ==================================================

The reset grid spans the visible range in 16 columns and LANES rows: dv is
65536 / LANES rounded, and v0 is dv / 2 - 1 (the values shown are for
LANES = 3). CLUSTER_k with k at or above CLUSTER_COUNT reads 0.

Every RW register and its core copy agree within 200 core cycles after a
write, and again after either reset ends (section 9). The RO words are
copies of core state and lag it by up to 200 core cycles. The counters
wrap. During rst_n the RO words read their reset values and STATUS[5]
reads 1. STATUS[6] reports an engine update ended by a plan change
(section 6.3).

5 Data path
===========

5.1 Ingress
-----------

The ingress registers each accepted beat, writes it to the window memory
at ``slot x 32 + element`` and passes it to the beam sequencer (bypass)
and the covariance unit. The window holds 16 snapshot slots in a ring.
``chn_ready`` is low while the links are closed, while rst_n or its
synchronizer holds the core in reset, during the memory clear, and while
all 16 slots hold snapshots whose beams are not finished. It also falls
when 15 slots are pending and only element 31 of the open snapshot is
still to come, and rises one cycle after a slot is released. A complete
snapshot is handed to the beam sequencer with its slot, channel and time
stamp.

5.2 Beam sequencer and lanes
----------------------------

Each snapshot is beamformed in 16 passes of 32 cycles. In pass p, lane L
forms the beam of cell ``L x 16 + p``, reading its weights at
``p x 32 + e`` while element e is broadcast. A snapshot whose first beat
arrives while the sequencer is idle has its pass 0 fed from the ingress
register, at the rate of the beats, also when that beat cuts an
incomplete snapshot. Passes 1 to 15 read the window. The sequencer is
idle when no pass runs or waits, the egress FIFO has room for a pass,
the weight clear after rst_n has ended, no write to a cell of pass 0
was granted outside a pass start in the last four cycles, and no weight
request waits that a bypass pass 0 has already passed (section 6.4).
Any other snapshot is beamformed from the window once it is complete.
Snapshots are
beamformed in arrival order. The sequencer starts a pass only when the
egress FIFO has room for LANES samples and LANES descriptors, so
back-pressure from ``dmd_ready`` reaches ``chn_ready`` and nothing is
dropped.

A snapshot cut by a framing error after its bypass pass 0 has started
still completes that one pass, with zero samples for the missing
elements, and its beams are treated as any others; they carry the time
stamp that the channel's next snapshot takes. Its other passes are
dropped. Time stamps count complete snapshots only.

A bypass pass 0 that waits for a beat while a weight write is requested
gives way to the write (section 6.4). That pass is then formed again from
the window once its snapshot is complete, or, if a framing error cuts the
snapshot first, completed with zero samples from the element at which it
stopped.

The beams of a pass leave the lanes together and reach the burst
detector in lane order, so beams are taken per channel in the order
(snapshot, pass, lane).

5.3 Burst detector
------------------

For each beam sample y = (I, Q) of cell c and channel h, with state word
S of (c, h), the detector computes:

- the energy ``E = min((I*I + Q*Q) >> 15, 65535)`` and its coarse value
  ``e = E >> 6`` (10 bits);
- the phase z of y in 1/1024 turn, by the vectoring rotation of section
  5.3.1;
- the phase step ``d = z - S.phase``, taken modulo 1024 as a signed
  number, then saturated to -128 to 127;
- the threshold ``t = S.noise << r``, with r from BURST_CTRL.

The new state S' then follows these rules, in this order:

1. S'.phase = z.
2. A burst opens when S is closed, the cell's weights are valid (section
   6.4), e > t and e >= BURST_FLOOR. Then S'.open = 1, S'.hangover = h,
   S'.doppler = d, and a start descriptor is sent.
3. While S is open: if e > t, S'.hangover = h, else if S.hangover = 0 the
   burst closes (S'.open = 0 and an end descriptor is sent), else
   S'.hangover = S.hangover - 1. S'.doppler = S.doppler + ((d -
   S.doppler) >>> 2).
4. While S is closed and no burst opens, S'.noise = S.noise + ((e -
   S.noise) >>> a), with a from BURST_CTRL, clamped to 0 to 1023, and
   S'.doppler = d.
5. Otherwise S'.noise = S.noise.

A sample word is sent for every beam whose S' is open, and for every
beam in raw mode. A descriptor is sent when a burst opens (start) and
when it closes (end). Descriptors carry S'.doppler, S'.noise and e.

The burst detector prefetches the state words of a pass while the pass
is being formed, so the decision, and a sample word, follow three cycles
after the beam leaves its lane. Each beam reads the words fetched for its
own pass, also when two passes of one channel and pass index follow each
other, and takes r, a and h from one value of BURST_CTRL. A descriptor follows its sample about
seven cycles later, once the phase is known.

5.3.1 Phase
~~~~~~~~~~~

The phase is formed on 18-bit signed values. If I < 0, start from
``(x, y, z) = (-I, -Q, 512)``, else from ``(I, Q, 0)``. Then for k = 0 to
9: if y >= 0, ``(x, y, z) = (x + (y >>> k), y - (x >>> k), z + A_k)``,
else ``(x - (y >>> k), y + (x >>> k), z - A_k)``, with A = 128, 76, 40,
20, 10, 5, 3, 1, 1, 0. The phase is z modulo 1024. Note that four of the steps are odd and always
add up to an even number, so the phase is always even and its resolution
is 2/1024 turn.

5.4 Egress
----------

The egress FIFO holds 32 words and is fall-through when empty. Samples
leave in beam order and descriptors leave in beam order. How samples and
descriptors interleave is free. ``dmd_data`` and ``dmd_valid`` come from
registers, and a word once offered stays offered, unchanged, until it is
taken. A plan-change descriptor follows every word of the old plan and
precedes every word of the new one.

6 Covariance and weights
========================

6.1 Accumulation
----------------

The covariance unit captures each snapshot into one of two 32-word
register files and forms its 496 cross products and 32 powers, one memory
word per cycle, in address order, once the snapshot is complete. A
snapshot that arrives while both register files are busy is skipped and
counted in SKIPS at its first beat, also when a framing error later cuts
it. At the snapshot spacing of either plan this never happens, whatever
the gaps between beats.

6.2 Banks
---------

There are two banks, each a real and an imaginary memory. One bank
accumulates while the other is frozen for the engine. The accumulating
bank takes exactly COV_COUNT snapshots; later snapshots are not
accumulated (and not counted as skips) until the banks swap. The banks
swap when the accumulating bank is full and the engine does not hold the
frozen bank. The first snapshot of a bank writes its products without
reading, which clears it. A swap starts an engine update when CTRL[2] is
set; the engine holds the frozen bank until that update ends. With CTRL[2]
clear the engine never holds a bank. A COV_COUNT below the number of
snapshots that the accumulating bank holds makes it full at once, and it
swaps with what it holds. STATUS[4] reads 0 after rst_n, and a plan change
leaves it as it is. A debug read of a word while the banks are being
cleared after a reset or plan change returns an undefined value.

6.3 Engine
----------

An update reads the frozen bank and proceeds in four steps. It takes
GRID_ORIGIN, GRID_PITCH, DETECT_LEVEL, MERGE_LIMIT, RESIDUAL_FLOOR and
NEWTON_LIMIT at the bank swap that starts it and computes the directions
and every cell with those values. A value written later acts from the next
update.

1. Grid search: P(u, v) = a^H R a at the center of every cell, with
   ``a_e = exp(j pi (col(e) u + row(e) v))``. Cell c has its center at
   ``u = u0 + (c % 16) du`` and ``v = v0 + (c / 16) dv``.
2. Selection: a cell is a maximum when its P / 1024 exceeds DETECT_LEVEL and is
   not below any of its up to eight grid neighbours'; of two equal
   neighbours only the lower cell index is a maximum. The four maxima
   with the greatest P are kept, ties going to the lower cell index.
3. Refinement: each kept maximum is refined by Newton steps on the
   gradient of P (gradient and 2 x 2 Hessian accumulated in one pass
   over the 528 entries), at most NEWTON_LIMIT steps. A step that leaves
   the Hessian not negative definite, or that would move more than one
   pitch, is replaced by a quarter-pitch step up the gradient; the
   refinement stops when no step remains or after NEWTON_LIMIT steps. Two directions
   whose steering vectors correlate above MERGE_LIMIT / 256 (that is
   ``|a_1^H a_2| / 32``) are merged into the one of greater P.
4. Weights: for each cell, the steering vectors of the clusters whose
   nearest cell center is not that cell are orthonormalized by
   Gram-Schmidt, skipping a vector whose squared residual norm is below
   RESIDUAL_FLOOR. The cell's center steering vector is projected off
   them, scaled to unity gain toward the center, and written as its 32
   weights.

The directions, their count and UPDATES are published when the update
ends, and IRQ_STATUS[0] is set. An update takes at most 250,000 cycles
(sections 6.3.11 and 6.4).
Directions are accurate to 1/64 of the grid pitch for one source at 20 dB
signal-to-noise ratio over 64 snapshots, the null toward a cluster outside
a cell is at least 30 dB below the beam's center gain, and the gain at a
cell center is within 0.5 dB of unity.

A plan change ends an update in progress (section 8.2). Nothing of it
is published: UPDATES, the directions, their count and IRQ_STATUS[0]
stay as they were. Cells written before the change hold the update's
weights and the others their earlier ones. If the change falls inside a
cell's weight write (section 6.4), the write stops after the last element
that the engine issued before the flush, and that cell holds the
update's weights in elements 0 to k and its earlier weights in elements
k + 1 to 31, where k is 0 to 30. Its valid flag is unchanged. Until the
cell is written again, by WEIGHT_DATA or by a later update, its beams and
burst decisions are formed from these mixed weights. The cell and k are
not visible at the ports.

STATUS[6], update cut, reports an update ended in this way. It is set by
a plan change that ends an update in progress, whether or not a cell's
weight write is cut, and cleared in the cycle in which the next update
completes and UPDATES counts it. An update is in progress from the bank
swap that starts it until it is published, the interval in which
STATUS[3] is set in the core. A plan change outside any update and a
WEIGHT_DATA write leave STATUS[6] as it is, and rst_n clears it. Software
that needs whole cells reads STATUS[6] once a plan change has ended, and
when it reads 1, rewrites the weights or starts a new update. STATUS[6]
lags the core as the other RO words do, but it holds its value until the
next update completes. UPDATES and STATUS[3] cannot stand in for it,
because their copies lag the core by up to 200 core cycles and cannot
show reliably whether the change fell inside an update.

.. include:: spec_engine.rst

6.4 Weight writes
-----------------

The engine writes the 32 weights of a cell in 32 consecutive cycles, and
a WEIGHT_DATA write one word, once the beam sequencer grants the request.
The sequencer grants it at the start of the pass two passes after the
cell's own, or in any cycle in which no pass reads weights, whether the
sequencer is idle or between two passes of a snapshot. A bypass pass 0
that waits for a beat gives way to a request in the same way (section
5.2). After a grant outside a pass start, passes from the window wait
36 cycles, until the writes have left the spine. The words of a write
reach the weight memories from the fifth cycle after its grant, one a
cycle. A bypass pass 0 reads only cells of pass 0, element e one cycle
after beat e and never more than one element a cycle, and its element 0
is read one cycle ahead. So a bypass pass 0 may start during those 36
cycles when the write is to a cell of another pass, and when it is to a
cell of pass 0 from the fifth cycle after the grant, since its reads
then follow every word of the write. A weight write therefore never
mixes into a beam. After rst_n no write is granted until the weight
clear that follows it has ended.

A bypass pass 0 may start while a request waits, but only one: once a
bypass has started while a request waits, no other starts until that
request is granted. A snapshot cut by a framing error therefore adds at
most one pass 0 to the wait.

Apart from the weight clear, a request is granted within 594 cycles of
reaching the sequencer, however the channelizer spaces its beats and
however long the demodulators hold ``dmd_ready`` low. The bound is the
rest of the 36-cycle wait after a grant to a one-word write (34 cycles),
one bypass pass 0 that starts while the request waits and is cut by a
framing error, with its zero samples (33), 15 passes (480), the settling
of the cell's own pass (19), and two cycles at each of the 14 other pass
boundaries, where the egress room may return just in time to start the
next pass ahead of a grant (28).

During an engine update a WEIGHT_DATA write is sent to the sequencer only
when no cell is ready to be written, so it can wait until the update has
written its last cell.

A cell's weights are valid once its element 31 has been written since
the last rst_n. A write to a cell is granted only once the burst detector
has read the cell's valid flag for every beam formed from the cell's
earlier weights, so a beam formed without element 31 never opens a
burst.

7 Memories
==========

All 6 + LANES memories, nine at LANES = 3, are
sky130_sram_2kbyte_1rw1r_32x512_8 (512 x 32, one read-write and one read
port). Read data follows the falling edge and is
captured at the next rising edge.

Each port has its own clock gate, which passes only the edges at which
the port is selected. A port whose clock stops keeps its select and write
registers, so port 0 also gets the edge after each access and samples
itself deselected there. Without that edge a port 1 read of the word last
written would collide with a write that ended long before. In shift mode
the test enable opens every gate.

==============  =====  ================================  ==================================
Memory          Count  Port 0 (read-write)               Port 1 (read)
==============  =====  ================================  ==================================
Window          1      ingress writes                    sequencer reads
Covariance      4      write-back, clear                 accumulate reads, engine reads
Weight          LANES  engine writes, clear              lane reads
Burst state     1      state write-back, initialization  state reads
==============  =====  ================================  ==================================

8 Clocks, modes and plan changes
================================

8.1 Clocks
----------

The core clock is the output of a glitch-free multiplexer of clk_ais and
clk_vde. Each leg passes a latching clock gate, and one AND-OR cell
(a211o) merges the two gated legs with scan_clk ANDed with scan_mode. The
gate enables are held low while scan_mode is high, so in scan mode
scan_clk alone reaches the core, and in the functional modes scan_clk is
blocked at the merge. The APB domain has its own scan multiplexer. In scan
mode scan_clk clocks every scanned flip-flop. The flip-flops of the clock
and reset unit (the multiplexer and the two reset synchronizers) are not
scanned. The two peer-reset synchronizers of the register unit are scan
flops, and scan mode bypasses their outputs.

scan_mode is a static test setting. It may change only while the tester
holds scan_clk low. When it rises, each leg stops in its own low phase,
as in a plan change.

8.2 Plan change
---------------

A write of CTRL[0] that differs from the active plan, or presetn alone
(which returns CTRL[0] to AIS), starts a plan change.

1. The core closes both links: ``chn_ready`` falls, a word offered on
   ``dmd_data`` stays offered until taken, and then ``dmd_valid`` stays
   low.
2. ``chn_plan`` and ``dmd_plan`` change to the new plan.
3. The core waits until ``chn_plan_ack`` and ``dmd_plan_ack`` both equal
   the new plan. The partners change their clocks in this interval.
4. The core releases the select of the clock multiplexer. The old clock
   stops in its low phase before the new one starts, so the switch makes
   no pulse shorter than 4.34 ns.
5. Once the active plan is seen, the core drops the partial snapshot and
   every snapshot and word in flight, clears the window, initializes every
   burst state to NOISE_INIT of the new plan as it stands at the start of
   the clear (noise) and zero (other fields), restarts the time stamps and
   accumulation (both banks start empty; an engine update in progress ends
   as section 6.3 describes), and sends one plan-change descriptor. A
   snapshot whose products are still being formed is dropped with the
   rest, so the bank that it would fill does not swap and no update
   starts.
6. The links reopen 640 cycles after the cycle in which the control unit
   sees the new clock. With the edges of the new clock numbered from 0,
   its leg enable passes the control unit's two-stage synchronizer on
   edges 0 and 1, the active plan changes on edge 2, and the links open
   inside the core on edge 642. ``chn_ready`` is registered from that, so
   it rises on edge 643 and a beat can first be taken on edge 644. The
   plan-change descriptor is offered from edge 643 on.

Weights are kept. Beam samples resume within 4,000 cycles of the first
edge of the new clock. The plan outputs and acknowledges are levels;
where a partner has no clock to change, its acknowledge may be tied to
the plan output.

8.3 Crossings
-------------

Configuration crosses from the APB domain to the core as one word set,
qualified by a synchronized toggle and acknowledged back; status crosses
the other way the same way. WEIGHT_DATA and DEBUG_ADDR writes cross as
commands and hold ``apb_pready`` low until the core acknowledges. The
plan acknowledges and the active-plan status cross through two-stage
synchronizers.

8.4 Timing modes
----------------

Timing is signed off in three modes, each with constraints of its own. In
ais and vde the core runs on clk_ais or clk_vde and the APB domain on pclk,
with scan_mode and scan_en low. In shift scan_mode and scan_en are high and
scan_clk clocks every scanned flip-flop. Setup and hold are checked in
every mode at ss, and hold also at ff.

Scan capture (scan_mode high, scan_en low) is not one of the signed-off
modes. In capture both domains run on scan_clk, every scanned flip-flop
takes D, and the clock-gate test enables, which follow scan_en, leave the
gates to their functional enables. A path inside the core, or inside the
APB domain, therefore runs through the same tree below the clock merge or
the APB scan multiplexer as in the functional modes, and its setup at the
functional period and its hold at ss and ff cover capture at 40 ns. Paths
between the APB domain and the core are not covered. They are asynchronous
in the functional modes, bounded with no hold check, while in capture both
ends run on scan_clk through trees of different insertion delay, and no
mode checks their hold. A pattern that captures across that boundary can
fail on the tester for that reason.

8.5 Timing exceptions
---------------------

Every false path, delay bound and disabled timing arc of the three modes
is listed below. An exception between asynchronous clocks, or from an
asynchronous input, rests on the synchronizer or handshake that its reason
names. The two exceptions inside one clock rest on the proofs that follow
the table. A core period is 8.68 ns in ais and 9.765 ns in vde.

.. list-table::
   :header-rows: 1
   :widths: 24 8 16 30 22

   * - Constraint
     - Modes
     - Clocks
     - Reason
     - Proof or kind
   * - Arc C1 to X of ``u_clkrst.u_plan_mux.u_merge`` disabled
     - ais
     - clk_vde into the core tree
     - The VDE gate is closed in the AIS plan, so only clk_ais reaches the
       core. Case analysis cannot stand in, because the gate enable is a
       register.
     - Mode setting. b_on is registered as the synchronized select_vde and
       not the synchronized a_on, and select_vde is low in the AIS plan.
   * - Arc B1 to X of ``u_clkrst.u_plan_mux.u_merge`` disabled
     - vde
     - clk_ais into the core tree
     - The AIS gate is closed in the VDE plan, as above.
     - Mode setting. a_on is registered as not the synchronized select_vde
       and not the synchronized b_on, and select_vde is high in the VDE
       plan.
   * - Maximum delay of one core period, no hold, between pclk and the
       core clock
     - ais, vde
     - pclk and clk_ais or clk_vde
     - Words cross by toggle handshakes and are held while the toggle is
       synchronized. Each domain takes the other's reset through a reset
       synchronizer.
     - Between asynchronous clocks.
   * - Maximum delay 8.68 ns, no hold, between clk_ais and clk_vde
     - ais, vde, shift
     - clk_ais and clk_vde
     - The select and the leg enables cross between the legs through
       two-stage synchronizers.
     - Between asynchronous clocks.
   * - Maximum delay of one core period, no hold, from chn_plan_ack,
       dmd_plan_ack, rst_n and presetn
     - ais, vde
     - none at the inputs
     - Each input is asynchronous and ends in a two-stage synchronizer or
       a reset synchronizer.
     - Asynchronous inputs.
   * - Maximum delay of one core period, no hold, from the leg enables
       (``u_clkrst.u_plan_mux.a_on``, ``b_on``) to the first stages of
       ``u_control.u_ais_sync`` and ``u_vde_sync``
     - ais, vde
     - a_on to clk_ais in ais, b_on to clk_vde in vde; the other enable
       crosses
     - The enable flop runs on the raw leg clock at the multiplexer and the
       synchronizer at the leaves, across the whole insertion delay.
     - Inside one clock. Proof 1; assertions enable_rises_while_stopped,
       enable_quiet_before and enable_quiet_after of the mode-switch test.
   * - Maximum delay of 16 ns plus one core period, no hold, from scan_in
       and to scan_out
     - ais, vde
     - scan_clk at the ports and the core clock
     - scan_en low holds every scan flop on D, so scan_in reaches only
       unused SCD pins and scan_out shows the last flop of each chain,
       which nothing samples in these modes.
     - Between asynchronous clocks (scan_clk is the tester's). make
       check-scan-enable shows that every SCE pin follows scan_en.
   * - Maximum delay 8.68 ns, no hold, between scan_clk and clk_ais or
       clk_vde
     - shift
     - scan_clk and clk_ais or clk_vde
     - The unscanned multiplexer flops stay on their leg clocks, so the
       select, the leg enables and the bypassed rst_n cross between
       scan_clk and the legs.
     - Between asynchronous clocks.
   * - Maximum delay 29.18 ns, no removal, from rst_n to the flops of
       ``u_clkrst.u_plan_mux``
     - shift
     - scan_clk at the port and clk_ais or clk_vde
     - In scan mode rst_n reaches the unscanned leg flops directly. The
       bound is the tester's 16 ns, the 4.5 ns insertion of scan_clk at
       the port registers and one clk_ais period. The tester holds rst_n
       inactive while the legs run.
     - Between asynchronous clocks.
   * - No hold from any register to the D pins of the scan flops
     - shift
     - scan_clk to scan_clk
     - scan_en high makes every scan flop take SCD, so its D pin drives
       nothing.
     - Inside one clock. Proof 2; make check-scan-enable on the final
       netlist.

Proof 1, leg enables. The enable a_on is both the gate enable of the AIS
leg and the input of the synchronizer u_ais_sync in the control unit (b_on
and the VDE leg alike). The gate latches its enable while clk_ais is low,
so a change launched at a clk_ais edge acts on the core clock from the
next edge. a_on rises only after b_on has been seen low through a
two-stage synchronizer on clk_ais, so at the launching edge the AIS gate
is closed and the VDE leg stopped at least two clk_ais periods earlier.
No core edge then lies within a clk_ais period before the change, and the
first edge after it comes one full period later, which the bound of one
core period serves as a setup check. The bound is tighter than the check
it replaces, because the enable flop stands ahead of the tree. a_on falls on the last edge of
the AIS leg. That edge may take either value into the first stage, since
its hold is not met, but the VDE leg starts only after a_on has been seen
low through a two-stage synchronizer on clk_vde, so the first stage has at
least two clk_vde periods to settle before the second stage samples it.
Either value is correct, because the enable changes once per plan change.
The mode-switch test asserts at every enable change, on the RTL and on the
final netlist, that a rising enable meets no core edge
(enable_rises_while_stopped) and that no other core edge comes within one
clk_ais period before or after the change (enable_quiet_before,
enable_quiet_after).

Proof 2, D pins in shift. Every scan flop cell of the final netlist
(sdfxtp, sdfrtp and sdfstp) has the next state (D & !SCE) | (SCD & SCE)
in Liberty, which is SCD for either D while SCE is high, and scan_en is
held high in shift mode. make check-scan-enable traces the SCE pin of
every scan flop in the final netlist back to the scan_en port through
cells of one input whose Liberty function is a buffer or an inverter, and
requires the inverters to pair up. Every SCE pin then equals scan_en, and
no D pin can change a flop in shift, whatever its hold slack. On the final
netlist of the layout of commit 7698ed0 the check passes for 21,801 scan
flops, the deepest through 25 stages, 16 of them inverters that timing
repair inserted in pairs. make check-scan-enable-fault moves one SCE pin
onto a logic net and onto an inverted copy of scan_en, and the check fails
on each.

9 Resets
========

rst_n resets the core and both legs of the clock multiplexer. presetn
resets the APB domain. Each asserts asynchronously and releases
synchronously in its domain, through two flip-flops.

========  ========  ===================================================================
Reset     Minimum   Effect alone
========  ========  ===================================================================
rst_n     100 ns    core state, plan AIS, links closed; then every memory is cleared
                    (512 cycles, weights included), and the APB copy is sent again
presetn   100 ns    every register to its reset value; then the configuration is sent
                    again, and if the core was on VDE it changes plan to AIS
========  ========  ===================================================================

The minimum covers the slowest domain that must see the reset: five pclk
cycles, which exceed the two-stage synchronizer of the other side plus
one cycle of either core clock. In scan mode the synchronizers are
bypassed and the resets act directly. clk_vde may stop in its low phase
while rst_n is low; the reset turns the VDE leg off without it, and the
core restarts on clk_ais.

rst_n clears every counter. Every burst state of one clear takes
NOISE_INIT as it stands at the start of the clear, and a later NOISE_INIT
write acts at the next plan change or rst_n. A WEIGHT_DATA write that
completes without an error is never lost. One that reaches the core after
rst_n ends waits until the weight clear has ended, and its word is in the
memory after the clear.

After rst_n ends, ``chn_ready`` stays low until the memories are cleared,
the configuration has arrived and both acknowledges equal AIS, at most 700
cycles after the later of the release and the acknowledges. A handshake
between the domains returns to idle when either side is reset, and every
configuration and status word is sent again when either reset ends. An APB
transfer during rst_n completes normally; a WEIGHT_DATA or DEBUG_ADDR
write then completes with ``apb_pslverr`` high.

10 Floorplan and clocking
=========================

10.1 Floorplan
--------------

The outline, the regions and the memory places are derived by the
floorplan script from the synthesized cell area and the memory abstract.
The north-west 450 x 450 um belongs to the clock synthesizer and carries a
placement blockage, routing blockages on met1 to met5 and no grid. Both
clocks enter on its east face, and the other pins stand on the die edges
(section 10.1.1).

At LANES = 3 the outline is 2,798.88 x 1,865.92 um (5.22 mm2, 3:2). The
script counts the weight memories in the netlist, sums the cell area after
the scan swap (1.13 mm2 in the run that set these figures) and grows the
die height two rows (5.44 um) at a time until the cells fill the open
regions at 55 % or less. The top edge of every upright memory lies
0.8 um above a multiple of 6.9 um, which leaves its met4 pins on free
tracks. No memory touches the core edge, because the short edges carry
control pins on met3.

The rows, from the south edge, are listed below.

==============================================  ===========
Item                                            Height (um)
==============================================  ===========
South pin-access strip                          30.04
Weight row W0 W1 W2, read ports up              416.54
Lane channel                                    273.46
WIN (port down), COV0 COV1 (ports up)           416.54
Covariance channel                              273.46
Keep-out and slot, COV2 COV3 (ports down)       416.54
North pin-access strip                          33.90
==============================================  ===========

From the west edge there is a 29.90 um gap for the short-edge pins of the
first column, three memory columns with 80 um gaps between them, and the
east column of 554.08 um. BURST stands turned by 90 degrees at the foot of
the east column with its read port toward the burst detector and 30 um
strips on its free faces. It is placed so that its outer VPWR and VGND
rings lie under met5 straps of their own supply (section 10.3). The channels face every read port, so each
capture register sits next to its memory.

The cell area by unit sets the size of each region, as the table shows.

====================================================  ==========  ==============
Units                                                 Area (um2)  At 55 % (mm2)
====================================================  ==========  ==============
Ingress, sequencer, lanes 0 to 2                      205,500     0.374
Clock and reset, registers, control, covariance       231,100     0.420
Engine, burst detector, egress                        701,700     1.276
====================================================  ==========  ==============

The east column and the strip beside BURST offer 0.71 mm2, so the engine
also takes the east ends of both channels. A 3:2 outline of three memory
columns leaves no wider east column. Each region's density is printed by
the floorplan stage and held between 0.50 and 0.60 overall by the
floorplan check.

The plan's four-row floorplan of 3,240 x 2,160 um served LANES = 8, where
the design did not fit (section 11.5).

The outline is fixed at RTL freeze: 2,798.88 x 1,865.92 um, 5.222 mm2, at a
starting utilization of 54.4 % (1,134,710 um2 of cells after the scan swap
over 2,087,582 um2 of open regions).

10.1.1 Pins
~~~~~~~~~~~

Each interface has its pins together on the edge that faces its partner,
as the table shows. An offset is the position of a pin centre along its
edge, measured from the die's origin: its y on the west and east edges and
on the keep-out face, and its x on the north and south edges.

======================  ===========================  =======================  =====  ====  ======================
Interface               Ports                        Edge                     Layer  Pins  Offsets (um)
======================  ===========================  =======================  =====  ====  ======================
Channelizer             chn_*                        West, at the lane        met3   38    453.22 to 719.10
                                                     channel
Demodulators            dmd_*                        East, above BURST        met3   68    729.98 to 1,025.78
APB, pclk and resets    apb_*, pclk, presetn, rst_n  North, over the slot     met2   85    451.95 to 793.73
Scan                    scan_*                       South                    met2   35    34.73 to 2,210.07
Synthesizer clocks      clk_ais, clk_vde             Keep-out, east face      met3   2     1,640.92 and 1,660.92
======================  ===========================  =======================  =====  ====  ======================

The pin order, a table kept with the floorplan scripts, gives every port
its edge, its place in the order along that edge, its layer, its offset
and its size. The floorplan stage places each pin from that table alone.
The floorplan check fails when a placed pin is off its edge, layer, size
or offset by more than 0.05 um, or when the order in the table does not
follow its offsets. The table was written from the pins of commit a1b1e1b,
whose floorplan stage spread each interface evenly over its span, and it
reproduces them exactly. Within an interface the ports follow in name
order, buses by bit. The clock pins are 2 um long, stand 1 um clear of
the keep-out face and lie 20 um apart.

10.2 Clock distribution
-----------------------

The two legs of the glitch-free multiplexer and its merge stand beside the
keep-out's east face. Each clock pin drives a port buffer in front of its
leg gate, and the leg's flops hang on a second buffer, so the gate sees a
sharp edge early. One a211o cell merges both gated legs and, through its
AND input, scan_clk in scan mode, and drives the root buffers beside it.
Fan buffers in a block beside the roots each start one branch to the taps
of up to three sink clusters of at most 600 x 600 um and 700 registers.
The tree builder balances the leaves below each tap with its skew bounded
at 0.15 ns, and its root buffer serves as the tap. The clock gate of each
memory port stands beside the port's clock pin and is a tap itself. A
clock gate over several branches (engine, covariance unit, lane 0) stands
beside the roots in place of a fan buffer and drives one branch buffer
for each branch; the engine's gate, over eight branches, has a root buffer
of its own. Timing covers the enable paths into these gates at their early
clock. A gate over one branch (lanes 1 and 2, ingress) stands at the
centre of its taps, near the logic of its enable. Both plans see the same
tree below the merge.

10.2.1 Levels and transition targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock net must reach its loads within 0.5 ns of slew at ss, and the
register clock pins within sign-off's 150 ps at typical. The levels of the
tree, from the clock pins down, are listed below with the cell, the load
and the transition aimed at in the flow at ss.

====================  ==========================  ===============================  ==========
Level                 Cells                       Load of one driver               Target
====================  ==========================  ===============================  ==========
Legs and merge        clkbuf_16, sdlclkp_4,       the next cell, under 30 um       0.15 ns
                      a211o_4
Roots                 clkbuf_16, two shared and   fan buffers and gates beside     0.20 ns
                      one for the engine gate     the roots, under 150 um
Fan and gate buffers  clkbuf_16; unit gates       first segment, up to 900 um      0.40 ns
                      sdlclkp_4
Branch repeaters      clkinv_16 in pairs          one segment, up to 1,200 um,     0.40 ns
                                                  the last with its taps
Taps                  clkbuf_16 tree roots,       top of the tree, or the macro    0.35 ns
                      port gates sdlclkp_4        clock pin
Tree and leaves       clkbuf_4, 8 and 16 (tree    about 20 registers a leaf;       0.35 ns
                      builder); clkbuf_8 leaves   a clkbuf_8 leaf up to 0.19 ns    (0.15 ns
                      after routing               at its registers                 at tt)
====================  ==========================  ===============================  ==========

The segment lengths follow from the library tables at ss and the trunk
wire. A clkbuf_16 makes an edge of 0.30 ns into 0.18 pF and 1.17 ns into
0.79 pF, about 1.44 ns per pF; a clkinv_16 makes 0.23 ns into 0.23 pF and
1.01 ns into 1.06 pF, about 0.94 ns per pF, with an input of 38 fF. The
trunk runs on met3 and met4 with triple spacing, which the extraction at
the maximum RC corner reads at 0.14 to 0.21 fF per um of routed wire (0.18
fF per um median over the 86 trunk nets longer than 300 um in run c10 of
commit 24f7bd1, against about 0.23 fF per um with the double spacing of
release 1.2). A target of 0.40 ns leaves 0.10 ns under the limit for the
wire's own resistance, which adds up to 0.08 ns at the far end of a 1.6 mm
segment. It allows a clkbuf_16 about 0.25 pF, 1,300 um of routed wire, and
a clkinv_16 about 0.36 pF beside the next inverter's input, 1,900 um.
Routes run about 1.3 times the distance between the cells, since the
branches go round the macros through the channels, so the flow plans at
most 900 um for a fan or gate buffer and 1,200 um for an inverter,
measured between the cell places.

A branch longer than 900 um gets inverters in pairs along the line from
its driver to the centre of its taps, so every way from the root to a
register passes an even number of them. The fan or gate buffer keeps its
7.5 fF input, which the root or the gate drives; it takes the length that
the inverters leave, at least 30 um. An inverter that would land on a
macro or the keep-out moves to the nearest free point, in the channels
between the macros. A clkinv_16 takes its segment in about 0.38 ns at ss
(late derate included) and a clkbuf_16 a first segment of 700 um in about
0.54 ns, so a branch of 2.9 mm takes about 1.3 ns where the unrepeated
buffer of release 1.2 took 0.75 ns. The tap behind it then sees an edge of
0.25 ns in place of 1.14 ns, and it and its tree take about 0.6 ns less.
Taps are grouped three to a branch, and a branch whose taps lie more than
700 um of wire from their centre, summed, is split, because its last
inverter drives that star whole. The scan clock's wire from its pin buffer
to the merge and the APB scan multiplexer is repeated the same way.

10.2.2 Balancing
~~~~~~~~~~~~~~~~

Early taps get delay cells up to the latest tap. The delay that all taps
of a gate or of a branch share goes ahead of the gate or the branch
buffer, where the edge is still sharp, and only the rest goes at the tap.
After routing, the ECO stage takes each tap's latency less what its delay
cells add (a delay cell at the far end of a long wire counts with what its
removal would save, since the tap buffer then takes the slow edge) and
makes the cells smaller or takes them out, from the root down, until the
latest tap is the latest one that needs no delay. It does so in four
rounds, each routed and extracted again, and pads only a tap at least
0.45 ns earlier than the latest, to 0.25 ns below the latest. From the
second round on it also cuts the delay ahead of the APB tree until the APB
registers see scan_clk in shift mode no later than the core registers,
since the port budgets count from the core's mean arrival there, and it
gives the largest buffer to a driver whose wire the router took far round
its pins. A clock net whose loads still see an edge over 0.45 ns gets a
clkbuf_16 repeater in the ECO stage, routed on the clock layers like the
tree. Before its first round the ECO stage also gives each leaf of the
trees a clkbuf_8 in place of the tree builder's clkbuf_16 where the leaf's
registers then see at most 0.19 ns at ss (0.13 ns at typical); a clkbuf_16
takes about six times the internal power of a clkbuf_8, and the repeated
trunk's wire costs power that the leaves give back.

10.2.3 Budget
~~~~~~~~~~~~~

The specification's limits from the clk_ais and clk_vde pins to a sink
are 4.5 ns of insertion and 0.6 ns of skew in both plans, at every corner.
The insertion limit holds the latest rising arrival at a sink at ss with
the constraints' 5 % late derate, on wires extracted as sign-off extracts
them. The plan aims at 4.25 ns and 0.5 ns, and every clock net at 0.5 ns
of slew at ss. The clock report gives all three, with the worst nets of
each level, and also the earliest and latest arrival without derates,
against which chip integration balances.

The table gives the budget of the plan along the latest way to a tap, from
the clk_ais pin through the engine's gate to its far east taps, beside the
latest path without delay cells of the final layout of run c12 (commit
4d87135; ss, late derate, extracted as sign-off extracts), to tap 32.

============================================  ===========  ===========
Part of the clock path                        Budget (ss)  Final (ss)
============================================  ===========  ===========
Port buffer, leg gate, merge                  0.85 ns      0.85 ns
Root buffer of the engine gate                0.25 ns      0.26 ns
Engine gate over eight gate buffers           0.50 ns      0.56 ns
Gate buffer and its first segment             0.50 ns      0.54 ns
Two inverters over the branch                 0.80 ns      0.76 ns
Tap and the tree below it                     1.20 ns      1.28 ns
Margin to the plan's 4.25 ns                  0.15 ns      -0.01 ns
Total                                         4.25 ns      4.26 ns
============================================  ===========  ===========

The clock report of that layout reads 4.269 ns in ais and 4.245 ns in vde
at ss, so the plan's 4.25 ns is missed by 0.019 ns in ais; the pending
list carries it.

10.3 Power grid
---------------

The grid has met1 rails on every row, met4 straps of 1.6 um at a pitch of
27.14 um and met5 straps of 1.6 um in VPWR and VGND pairs 3.4 um apart, at
a pitch of 27.145 um. Both strap layers run to the die edges, where the
SoC's ring feeds them. An upright memory joins the grid where met5 crosses
its met4 rings. The turned BURST memory has its met4 rings along the met5
straps, and its met3 rings are crossed by met4 wires of its array, so it is
placed with its outer VPWR ring under a VPWR strap. The pair spacing and
pitch then put a VGND strap on its outer VGND ring and on its inner VGND
ring 25 pitches away. The floorplan stage stops if either supply of that
memory has no via on met5 or any via on met3.

10.4 Scan
---------

Every flop outside the clock and reset unit (the clock multiplexer and its
two reset synchronizers) and the spare cells (section 10.6) is a scan
flop, the two peer-reset synchronizers of the register unit included.
After global placement the flops are stitched by location into 16 chains
of 1,367 or 1,368 flops, core flops first, and the chains are assigned to
scan_in and scan_out by position along the south edge. No chain ends on
the first stage of a synchronizer. Each chain head sits behind a port
buffer and a delay cell, which hold the first bit against the scan clock's
insertion delay in shift mode. The stitch report lists every chain in
shift order, and the scan shift simulation of the final netlist checks
each chain against it.

10.5 Reset distribution
-----------------------

Each synchronized reset leaves its synchronizer through the scan bypass
multiplexer, whose output drives every reset pin of the domain: 2,494 pins
for the core reset (u_clkrst.u_core_reset) and 648 for the APB reset
(u_clkrst.u_apb_reset). The placement stage builds a buffer tree on each
before any repair, so that repair does not string buffers along the net.
Synthesis and global placement leave buffers and inverter pairs on these
nets; the flow takes them out, requires every pin behind them to see the
reset uninverted, and builds the tree from the pin places as the table
gives.

=============  ===============================================  ==========
Level          Placement                                        Cell
=============  ===============================================  ==========
Entry          beside the bypass multiplexer                    buf_16
Upper levels   centre of up to 4 buffers of the level below     buf_16
Leaves         centre of a k-means cluster of up to 32 pins     buf_16
=============  ===============================================  ==========

A buffer that would land on a macro or the keep-out moves to the nearest
free point. The levels are counted from the pins: the core reset gets 121
leaves and 6 levels above the multiplexer, the APB reset 31 leaves and 5
levels. The tree's nets and buffers are kept from repair and resizing. The
synchronizers and the order in which the units leave reset are those of
section 9. Recovery and removal are checked at ss, tt and ff in every mode.

10.6 Spare cells
----------------

Spare cells let a later fix be made in the metal layers alone. The
placement stage lays clusters of them on a square grid over the core,
after the scan chains are stitched, so that no chain takes a spare flop.
A grid point on a macro, the keep-out, or within 40 um of a macro (its
pin-access strip) gets no cluster. The pitch is set so that the clusters
take 1 % of the cell area. Each cluster holds the cells below, named
spare_N_CELL_I, with every input tied low through its own tie cell
(spare_N_tie, net spare_N_low) and every output left open.

=============  =====  ============================================
Cell           Count  Use in a fix
=============  =====  ============================================
dfrtp_1        2      register with reset
mux2_1         2      select
nand2_1        2      gate, inverting
nor2_1         2      gate, inverting
a21oi_1        2      and-or-invert
xor2_1         1      compare, parity
inv_2          2      inversion
buf_2          2      drive, delay
dlclkp_1       1      clock gate
conb_1         1      tie cell of the cluster
=============  =====  ============================================

The spare cells and their tie nets are kept from repair. They are not
scan flops and are in no chain, the floorplan check fails if a spare cell
is a scan flop or none is found, and every stage keeps them to the final
netlist, where equivalence, LVS and the sign-off checks see them as cells
without a load.

Release 1.5 used 15 of the 1,343 spare cells and the high output of one
tie cell (clusters 26, 29 and 32) for STATUS[6], as a change of the metal
layers alone. Releases 1.6 and 1.7 lay the base layers out again with
STATUS[6] in the RTL, so its registers are scan flops and every spare
cell is unused.

11 Sizes and margins
====================

11.1 Throughput and latency
---------------------------

A snapshot needs 16 passes of 32 cycles, 512 cycles, against 640 cycles
between snapshots in VDE and 750 in AIS. The 128 or 238 cycles left over
absorb the passes held off for weight writes (36 cycles at most for each
grant outside a pass start) and the gaps at the snapshot boundary.

The first beam sample of a snapshot whose first beat is accepted in cycle
0 leaves as follows, with beats back to back.

=========================================================  ======  =======
Stage                                                      Cycles  Running
=========================================================  ======  =======
Beats 0 to 31 accepted                                     31      31
Input register and bypass register                         2       33
Broadcast spine to the lanes                               2       35
Complex multiply and accumulate, weight already captured   3       38
Rounding and gather to the burst detector                  1       39
Energy, decision and sample word                           3       42
Egress output register (FIFO fall-through)                 1       43
=========================================================  ======  =======

The limit is 44 cycles.

11.2 Word widths
----------------

A lane accumulates 32 products of 16-bit two's complement values. Each
product part is at most 2^31 in magnitude and their sum at most 2^36, so
40 bits hold the beam without overflow, with three bits spare. A product
part of the covariance is at most 2 x 32768^2 = 2^31; with the shift rule
of section 3.5 a bank of N snapshots reaches at most N x 2^31 / 2^k, which
is below 2^31 for k = ceil(log2 N) + 1.

11.3 Egress FIFO
----------------

A pass produces at most LANES samples and LANES descriptors. The beam
sequencer starts a pass only while the FIFO has room for 2 x LANES words
for each pass in flight and the new one. Two passes are in flight at most
at full rate, so 32 words hold the output of any pass sequence at LANES up
to 8 without a stall when the east link takes a word every cycle.

11.4 Reset length
-----------------

A reset must be seen by every domain that it clears. The slowest is the
APB domain at 20 ns, which takes a core reset through a two-stage
synchronizer, three pclk edges after the reset starts. Both core clocks
are faster. Five pclk cycles, 100 ns, cover that with two cycles of
margin, so each reset's minimum length is 100 ns.

11.5 Size and LANES
-------------------

LANES sets the number of lanes and weight memories. It was set once, from
the first placed cell count, to bring that count nearest 90,000. At
LANES = 8 the design placed at 143,000 cells and its standard cells needed
about 7.5 mm2 at 55 % density, over the 7 mm2 die plan. A lane costs about
5,300 placed cells, so every LANES from 3 to 9 places above 90,000, and
LANES = 3 is the nearest. The engine's basis storage and the covariance
capture files hold about 7,000 flip-flops more than first estimated, which
is most of the difference.
