.. ============================================================================
.. mode_switch.rst : mode-switch results for hand-off
.. ============================================================================

===================
Mode-switch results
===================

The mode-switch test runs the block with a channelizer model on the west
link, a demodulator model on the east link and an APB master. It writes
the reference model's weights for every cell over APB, streams snapshots
that the reference model generated, and switches the plan twelve times,
alternately to VDE and to AIS, while beams are streaming. It probes
clk_core at the output of the clock merge cell. Every beam sample taken on
the east link is compared with the reference model's beam for the same
snapshot, weights and plan. Each seed draws its own switch points.

The test fails on a high or low phase under 4.34 ns, on beams that resume
later than 4,000 cycles after the first edge of the new clock, on any beam
sample that differs from the model, on a leg enable change that meets a
core clock edge too closely (section 8.5 of the specification), on beats
or words that the partners and the core count differently or a word taken
twice, on a switch point that was not reached as drawn, and on any outcome
of a switch that differs from section 8.2 of the specification and section
3 of the port and register behaviour.

All runs below were made on the sources of commit 1079a61, whose RTL is
that of 97f2014. The netlist runs used the final netlist of the layout
built from commit ae1d622, whose layout sources equal those of 940bc1c
(sha256
60912fa761984e242d1949654f02b4e1a00befbcd8813be6ceec9890b7b51b9a).

.. code-block:: text

   make mode-switch-rtl BUILD=... SIM_BUILD=... SIM_THREADS=4
   mode_switch_rtl      seed 1   MODE SWITCH PASS                 exit 0     1.8 s
   mode_switch_rtl      seed 2   MODE SWITCH PASS                 exit 0     1.9 s
   mode_switch_rtl      seed 3   MODE SWITCH PASS                 exit 0     1.8 s
   mode_switch_rtl      seed 4   MODE SWITCH PASS                 exit 0     1.6 s
   mode_switch_rtl      seed 6   MODE SWITCH PASS                 exit 0     1.1 s
   make exit 0, 3.4 s

   make mode-switch-netlist NETLIST=build/illampu_bf/final/illampu_bf.v BUILD=... SIM_BUILD=... SIM_THREADS=4
   mode_switch_netlist  seed 1   MODE SWITCH PASS                 exit 0    90.8 s
   mode_switch_netlist  seed 2   MODE SWITCH PASS                 exit 0   110.3 s
   mode_switch_netlist  seed 3   MODE SWITCH PASS                 exit 0    63.9 s
   mode_switch_netlist  seed 4   MODE SWITCH PASS                 exit 0   145.1 s
   mode_switch_netlist  seed 6   MODE SWITCH PASS                 exit 0    59.0 s
   make exit 0, 3 min 24 s

The seeds run four at a time with one simulator thread each, so seed 6
starts when the first four end. A seed's netlist time varied between 50
and 145 s over four runs with the load of the machine.

1 Model data
============

``model/make_mode_switch.py`` writes ``tests/mode_switch/mode_switch.hex``
(10,264 words) from the reference model and the fixed-point engine
reference. The file holds a pool of 32 snapshots, three weight sets for
every cell, and the beam of every cell for every pool snapshot under each
set. The test writes the registers below before it loads the weights.

==============  ===========  ==================================================
Register        Value        Reason
==============  ===========  ==================================================
BURST_FLOOR     0x3FF        no burst opens, so each sample word is set by its
                             beam alone
COV_COUNT       4            the engine's bank is the first four snapshots
COV_SHIFT       3            ceil(log2 4) + 1
DETECT_LEVEL    0x0037_9DC3  leaves both sources of the bank above it
CTRL            0x2 + plan   raw mode, so every beam is sent
==============  ===========  ==================================================

The weight sets are listed below.

=========  ===================================================================
Set        Weights
=========  ===================================================================
Loaded     steering toward each cell center, written over APB before the stream
Rewritten  elements 0 to 11 steer toward the cell one row down, the rest as
           loaded
Engine     the fixed-point engine's weights for the bank of pool snapshots 0
           to 3 (two clusters)
=========  ===================================================================

Every epoch, the time between two plan-change words, starts with pool
snapshots 0 to 3, so an update on the first bank of an epoch gives the
engine set whatever the epoch. The other 28 snapshots hold two sources and
noise each and follow from an offset that moves with the epoch. Every beam
of the pool stays below 24,000 in each part, and each cell's beams differ
between the sets in at least 30 of the 32 snapshots, so a lost weight write
changes its beams.

2 Switch points
===============

The seed orders ten units: six plain switches that take every pair of a
west point (idle or mid) and an east point (held, stream or busy) once,
one switch with WEIGHT_DATA writes in flight, one switch during an engine
update, and two pairs in which the switch back is requested while the
first switch of the pair settles. The rewrite is kept ahead of the update,
so that its cell still holds the loaded weights above element 11.

Every switch except the second of a pair is requested at a point reached
as follows. The east link is stalled from the first beat of a snapshot to
the first beat of the next, which fills the egress FIFO. At the idle point
the request follows 12 cycles after the last beat of that next snapshot,
with a word held. At the mid point it follows a drawn beat (2 to 16), with
the next beat offered. At the request the east link stays stalled (held),
is released with ``dmd_ready`` high (stream), or is released with
``dmd_ready`` low in a random half of the cycles (busy). The stall of a
held word ends 400 clk_ais cycles after the CTRL write.

The special switches are set up as listed below.

=======  ====================================================================
Switch   Set-up
=======  ====================================================================
weight   Twelve WEIGHT_DATA writes of the rewritten set to a drawn cell
         start as the CTRL write completes and run through the close, the
         clock change and the reopen wait. They must be done before the
         reopen.
engine   The CTRL write of the switch before sets CTRL[2], so the epoch's
         first bank starts an update. Once STATUS[3] is seen, CTRL[2] is
         cleared and the point is sought after a drawn delay in the search
         (200 to 32,000 core cycles), in the cell writes (34,500 to 48,700)
         or after the end (51,800 to 54,300).
first    A plain point, with the east link streaming or busy.
return   Requested 0 to 40 AIS cycles after the close of the first switch,
         before its new clock, or on edge 0 to 560 of its new clock.
=======  ====================================================================

The update on this bank writes its first cell about 34,570 core cycles
after the busy flag and its last about 51,230 cycles after it, on the RTL.
The test fails a point that was not reached as drawn. It checks the
following:

- The links close inside the snapshot with ``chn_valid`` high (mid) or
  after beat 32 (idle).
- A word is held at the close (held), or the last open cycle took a word
  (stream) or offered one (busy).
- STATUS[3] and UPDATES show the update running or over as drawn, and the
  engine's weights reach none, some or all cells as drawn. A complete
  update leaves the engine model's cluster count in CLUSTER_COUNT.
- The switch back is requested between the close and the reopen of the
  first switch, before or after its new clock as drawn.

The seeds drew the points below. Seeds 1 to 5 place no switch in the
engine's search, so seed 6 is run as well.

====  ======  ============  ========  =======  =========  =========  ============
Seed  Engine  Engine point  Delay     Rewrite  Rewritten  Rewrite    Engine cells
      switch                (cycles)  switch   cell       done (ns)  after switch
====  ======  ============  ========  =======  =========  =========  ============
1     7       cell writes   45,416    1        17         7,895      33 of 48
2     9       done          51,820    8        26         8,370      48 of 48
3     4       cell writes   37,450    1        28         7,881      10 of 48
4     11      cell writes   46,871    0        12         4,964      39 of 48
6     10      search        16,779    5        32         4,512      0 of 48
====  ======  ============  ========  =======  =========  =========  ============

The rewrite is timed from the CTRL write. The reopen followed 6,413 to
10,531 ns after it, so every rewrite was done with at least 1.9 us to
spare.

3 Outcome checked
=================

From the specification and the reference model the test expects the
following at every switch:

- From the close on, only the word offered in the close cycle may be
  taken, and nothing else is offered before the plan-change word.
- ``chn_ready`` stays low until the new clock runs, and is first seen
  high on edge 644 of the new clock, with its first edge numbered 0.
- The plan-change word is offered by edge 700 of the new clock.
- The first beam sample is taken within 4,000 cycles of the first edge of
  the new clock. For the first switch of a pair the cycles run on through
  the second switch, so the figure covers both.
- In every epoch the samples are exactly the model's sequence from the
  first snapshot of the epoch, in beam order (snapshot, pass, lane), with
  channel, cell, time stamp and beam, cut short anywhere. No sample of an
  epoch carries a stamp at or above the count of snapshots of its channel
  complete at the close, so the snapshot cut by the close gives no beam.
- Each cell's beam is the model's for the set that the cell holds. During
  the engine epoch a cell may change once from its set to the engine set,
  at any beam, and from the next epoch on it holds one of the two. The
  rewritten cell holds the rewritten set from the epoch after its switch.
- No burst descriptor is sent, since no beam reaches BURST_FLOOR.
- FRAME_ERRORS reads 0 and IRQ_STATUS[3] is clear at the end.
- After the last switch every snapshot gives all its beams.

4 Results
=========

Every seed passed on the RTL and on the netlist, and the two logs of each
seed hold the same FIGURE lines, so each table cell holds both. The
tables give each switch. The point is the kind, the west point and the
east point, and for a switch back the time from the close of the first
switch to the request, or the edge of the first switch's new clock on
which it was requested. Beats counts the beats of the open snapshot at the
close. High and low are the shortest phases and Stop is the longest low
phase from the close to the reopen. Reopen and Resume count edges of the
new clock from its first edge. Beams counts the samples compared with the
model in the epoch that the switch starts, and Wrong those that differed.

The shortest high and low phase over each whole run is 4.340 ns, half the
clk_ais period, and every switch took its longest low phase, 22.4 to 33.6
ns, while the clock changed. Every reopen was on edge 644 and every
plan-change word was offered on edge 644. Every switch other than the
first of a pair resumed after 687 (to VDE) or 739 to 740 (to AIS) cycles.
The first switch of a pair resumed after 1,412 to 1,451 cycles, counted
through the second switch.
The links reopened for one cycle between the two switches of a pair, in
which one beat was taken or none. The epoch between them gave no beam.

Seed 1, with 254 beams compared before the first switch:

==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====
#   Direction   Point (west, east)     Beats  High, low (ns)  Stop (ns)  Reopen  Resume  Beams  Wrong
==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====
0   AIS to VDE  plain, mid 5, stream   20     4.340, 4.340    25.481     644     687     289    0
1   VDE to AIS  weight, idle, held     32     4.340, 4.340    28.058     644     739     295    0
2   AIS to VDE  plain, idle, busy      32     4.340, 4.340    26.723     644     687     299    0
3   VDE to AIS  plain, idle, stream    32     4.340, 4.340    23.910     644     739     292    0
4   AIS to VDE  first, mid 13, busy    26     4.340, 4.340    25.417     644     1451    0      0
5   VDE to AIS  return, 35 ns          1      4.340, 4.340    26.494     644     739     289    0
6   AIS to VDE  plain, mid 13, held    27     4.340, 4.340    27.521     644     687     3601   0
7   VDE to AIS  engine, idle, held     32     4.340, 4.340    28.516     644     739     301    0
8   AIS to VDE  first, mid 12, stream  26     4.340, 4.340    30.577     644     1451    0      0
9   VDE to AIS  return, edge 388       1      4.340, 4.340    22.420     644     740     289    0
10  AIS to VDE  plain, idle, held      32     4.340, 4.340    28.369     644     687     293    0
11  VDE to AIS  plain, mid 9, busy     21     4.340, 4.340    23.382     644     739     384    0
==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====

Seed 2, with 253 beams compared before the first switch:

==  ==========  ======================  =====  ==============  =========  ======  ======  =====  =====
#   Direction   Point (west, east)      Beats  High, low (ns)  Stop (ns)  Reopen  Resume  Beams  Wrong
==  ==========  ======================  =====  ==============  =========  ======  ======  =====  =====
0   AIS to VDE  plain, mid 6, stream    20     4.340, 4.340    25.481     644     687     289    0
1   VDE to AIS  plain, mid 7, held      21     4.340, 4.340    22.668     644     740     292    0
2   AIS to VDE  plain, mid 11, busy     24     4.340, 4.340    25.573     644     687     294    0
3   VDE to AIS  plain, idle, busy       32     4.340, 4.340    23.974     644     739     294    0
4   AIS to VDE  first, idle, busy       32     4.340, 4.340    28.635     644     1451    0      0
5   VDE to AIS  return, edge 243        1      4.340, 4.340    23.276     644     739     295    0
6   AIS to VDE  first, mid 15, busy     29     4.340, 4.340    28.223     644     1451    0      0
7   VDE to AIS  return, 217 ns          1      4.340, 4.340    23.688     644     739     289    0
8   AIS to VDE  weight, mid 12, held    26     4.340, 4.340    29.241     644     687     4092   0
9   VDE to AIS  engine, mid 16, stream  29     4.340, 4.340    24.022     644     739     302    0
10  AIS to VDE  plain, idle, stream     32     4.340, 4.340    30.759     644     687     289    0
11  VDE to AIS  plain, idle, held       32     4.340, 4.340    22.780     644     739     384    0
==  ==========  ======================  =====  ==============  =========  ======  ======  =====  =====

Seed 3, with 253 beams compared before the first switch:

==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====
#   Direction   Point (west, east)     Beats  High, low (ns)  Stop (ns)  Reopen  Resume  Beams  Wrong
==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====
0   AIS to VDE  plain, mid 13, stream  27     4.340, 4.340    33.083     644     687     289    0
1   VDE to AIS  weight, mid 14, held   26     4.340, 4.340    25.910     644     739     302    0
2   AIS to VDE  first, idle, stream    32     4.340, 4.340    27.785     644     1451    0      0
3   VDE to AIS  return, 252 ns         1      4.340, 4.340    24.126     644     739     2606   0
4   AIS to VDE  engine, idle, stream   32     4.340, 4.340    33.357     644     687     299    0
5   VDE to AIS  plain, idle, stream    32     4.340, 4.340    25.956     644     739     295    0
6   AIS to VDE  first, idle, busy      32     4.340, 4.340    26.653     644     1451    0      0
7   VDE to AIS  return, edge 175       1      4.340, 4.340    25.258     644     739     289    0
8   AIS to VDE  plain, mid 7, held     20     4.340, 4.340    33.093     644     687     294    0
9   VDE to AIS  plain, mid 10, busy    24     4.340, 4.340    24.080     644     739     297    0
10  AIS to VDE  plain, idle, busy      32     4.340, 4.340    30.701     644     687     289    0
11  VDE to AIS  plain, idle, held      32     4.340, 4.340    22.838     644     739     384    0
==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====

Seed 4, with 246 beams compared before the first switch:

==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====
#   Direction   Point (west, east)     Beats  High, low (ns)  Stop (ns)  Reopen  Resume  Beams  Wrong
==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====
0   AIS to VDE  weight, idle, busy     32     4.340, 4.340    25.513     644     687     289    0
1   VDE to AIS  plain, mid 3, held     15     4.340, 4.340    28.066     644     739     294    0
2   AIS to VDE  plain, mid 3, busy     17     4.340, 4.340    32.105     644     687     295    0
3   VDE to AIS  first, idle, busy      32     4.340, 4.340    25.036     644     1412    0      0
4   AIS to VDE  return, 275 ns         0      4.340, 4.340    29.321     644     687     295    0
5   VDE to AIS  first, mid 7, busy     19     4.340, 4.340    22.430     644     1413    0      0
6   AIS to VDE  return, edge 458       0      4.340, 4.340    33.013     644     687     300    0
7   VDE to AIS  plain, idle, stream    32     4.340, 4.340    25.214     644     739     297    0
8   AIS to VDE  plain, idle, busy      32     4.340, 4.340    30.653     644     687     299    0
9   VDE to AIS  plain, mid 16, stream  28     4.340, 4.340    23.262     644     740     289    0
10  AIS to VDE  plain, idle, held      32     4.340, 4.340    27.527     644     687     3749   0
11  VDE to AIS  engine, mid 12, busy   24     4.340, 4.340    28.052     644     739     384    0
==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====

Seed 6, with 253 beams compared before the first switch:

==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====
#   Direction   Point (west, east)     Beats  High, low (ns)  Stop (ns)  Reopen  Resume  Beams  Wrong
==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====
0   AIS to VDE  first, idle, stream    32     4.340, 4.340    25.513     644     1451    0      0
1   VDE to AIS  return, edge 315       1      4.340, 4.340    26.398     644     739     295    0
2   AIS to VDE  plain, mid 8, busy     23     4.340, 4.340    28.351     644     687     289    0
3   VDE to AIS  plain, mid 12, held    25     4.340, 4.340    23.048     644     739     300    0
4   AIS to VDE  plain, mid 16, stream  29     4.340, 4.340    28.451     644     687     296    0
5   VDE to AIS  weight, mid 2, busy    15     4.340, 4.340    28.730     644     739     301    0
6   AIS to VDE  first, mid 15, stream  29     4.340, 4.340    33.621     644     1450    0      0
7   VDE to AIS  return, 182 ns         1      4.340, 4.340    28.056     644     739     301    0
8   AIS to VDE  plain, idle, stream    32     4.340, 4.340    25.639     644     687     289    0
9   VDE to AIS  plain, idle, held      32     4.340, 4.340    27.900     644     739     1309   0
10  AIS to VDE  engine, idle, stream   32     4.340, 4.340    28.943     644     687     294    0
11  VDE to AIS  plain, idle, busy      32     4.340, 4.340    22.776     644     740     384    0
==  ==========  =====================  =====  ==============  =========  ======  ======  =====  =====

In all, 6,586, 7,073, 5,597, 6,737 and 4,311 beam samples were compared
for seeds 1, 2, 3, 4 and 6, and none differed from the model. The long
epochs, of 1,309 to 4,092 beams, carry the engine update and stand in the
row before the engine switch. Some lines of the seed 1 log follow.

.. code-block:: text

   FIGURE point 4 to_vde first west mid13 east busy
   FIGURE point 5 to_ais return west reopen east any requested 3 cycles after the close
   FIGURE switch 5 to_ais requested 35 ns after the close of switch 4, on edge -1 of its clock, closed 10 ns after its reopen
   FIGURE switch 1 to_ais rewrite of cell 17 from 55 to 7895 ns after the request, reopen 9800 ns after it
   FIGURE switch 7 to_ais request 450938 ns after the busy flag, busy 1 before the point, updates 0 and clusters 0 after
   FIGURE engine cells with the engine's weights after the update 33 of 48
   FIGURE epoch 7 snapshots 77, beams compared 3601, mismatches 0
   FIGURE west_beats_core 4954
   FIGURE east_words_core 6598
   FIGURE leg_enable_changes ais_on 13 vde_on 12

5 Must-fail runs
================

``make sim-fault-checks`` reruns the test on seed 1 of the RTL with bad
inputs and passes only when every run fails, with its own message in the
log where one is named. The first six runs were kept from the earlier
test. ``+corrupt_beam`` flips the lowest bit of one expected beam in the
model data, and ``+corrupt_weight`` writes one weight of cell 7 with bit
24 flipped, so the new beam comparison must fail on each. ``+engine_delay``
moves the engine point past the end of the update, and ``+data`` names a
missing data file.

.. code-block:: text

   make sim-fault-checks
   mode_switch_resume_limit MODE SWITCH FAIL: 12 errors      exit 1 (must fail)
   mode_switch_ack_first    MODE SWITCH FAIL: 4004 errors    exit 1 (must fail)
   mode_switch_phase_limit  MODE SWITCH FAIL: 206445 errors  exit 1 (must fail)
   mode_switch_enable_quiet MODE SWITCH FAIL: 41 errors      exit 1 (must fail)
   mode_switch_plain_gate   MODE SWITCH FAIL: 25 errors      exit 1 (must fail)
   mode_switch_plain_gate   13 lines with "seen at the edge"
   mode_switch_open_gate    MODE SWITCH FAIL: 135 errors     exit 1 (must fail)
   mode_switch_open_gate    6 lines with "seen at the enable"
   mode_switch_bad_beam     MODE SWITCH FAIL: 7 errors       exit 1 (must fail)
   mode_switch_bad_beam     7 lines with "beam mismatch"
   mode_switch_bad_weight   MODE SWITCH FAIL: 35 errors      exit 1 (must fail)
   mode_switch_bad_weight   28 lines with "beam mismatch"
   mode_switch_late_engine  MODE SWITCH FAIL: 2 errors       exit 1 (must fail)
   mode_switch_late_engine  1 lines with "engine update over before the request"
   mode_switch_no_data      MODE SWITCH FAIL: 3 errors       exit 1 (must fail)
   mode_switch_no_data      1 lines with "not read whole"
   reset_x_skip_reset       RESET X FAIL: 602715 errors      exit 1 (must fail)

The corrupt beam fails in each of the seven epochs in which cell 5 still
held the loaded weights at snapshot 0, for example:

.. code-block:: text

   ERROR: 1552914.1 ns: beam mismatch, epoch 0 sample 15 (snapshot 0 pool 0, channel 0, cell 5, set 0), taken at 509884.9 ns: 00a00000104dfd1e, model 00a00000104dfd1f

Three checks were seen to fail while the test was written and are not
kept as targets. Seed 2 with the model's cluster count changed from 2 to 3
in a copy of the data file failed with ``switch 9: CLUSTER_COUNT 2 after
the update, engine model 3``. A rewrite of all 32 elements did not finish
before the reopen,
which failed the rewrite check and gave beam mismatches of that cell in
the next epoch. Idle points with the east link streaming or busy found the
egress FIFO empty before the east stall was made to cover a whole
snapshot, which failed the checks of the last open cycle.

6 What the figures rest on
==========================

All runs are in zero delay. The netlist runs with the kit's cell models
and no timing, so its phases are those of the leg clocks at the
multiplexer output, without the rise and fall skew of the cells, which
the pulse-width check of sign-off covers. The memories are the
testbench's behavioural model, which reads and writes on the falling edge
as the macro does. No figure here rests on the memory's typical-only
timing view, so none is marked as an estimate. The engine timing that
places the engine points was read off the RTL, and the points are checked
on both runs by STATUS[3], UPDATES, CLUSTER_COUNT and the cells that took
the engine's weights.

The test leaves the following unchecked:

- No burst opens, because BURST_FLOOR is 1023, so the open bit is always
  0, no descriptor is in flight at any switch, and the drop of
  descriptors at a plan change is not exercised.
- The rewrite covers 12 elements of one cell. A WEIGHT_DATA write took
  about 320 ns (16 pclk cycles) with the core idle and up to 3.6 us while
  passes ran, so a whole cell does not fit between the request and the
  reopen. The writes start with the request, so none is waiting when the
  CTRL write is made.
- No flush fell inside a 32-cycle cell write of the engine: at the four
  flushes of an update in progress the weight writer was idle or waiting
  for its grant. The RTL stops the writer on a flush after the element it
  is writing, which would leave that cell with some of the engine's
  weights and some of the old ones. Section 8.2 of the specification
  allows this, as the update ends without writing more weights, but says
  nothing of the cell's weights, and the test would report that cell's
  beams as mismatches.
- The switch back of a pair is always a plain plan change. A reset, or a
  CTRL write that does not change the plan, during a switch is not run,
  and no switch meets a full window (``chn_ready`` low for back-pressure).
- The must-fail runs use the RTL only, and seed 5 and seeds above 6 were
  not run.

Not run: a timing simulation with back-annotated delays.
