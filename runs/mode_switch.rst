.. ============================================================================
.. mode_switch.rst : mode-switch results for hand-off
.. ============================================================================

===================
Mode-switch results
===================

The mode-switch test runs the block with a channelizer model on the west
link, a demodulator model on the east link and an APB master. It writes
the reference model's weights for every cell over APB, sets the burst
detector so that bursts open and close on many cells in both plans,
streams snapshots that the reference model generated, and switches the
plan fourteen times, alternately to VDE and to AIS, while beams are
streaming. It probes clk_core at the output of the clock merge cell, and
reads the weight memories and the burst state memory by instance name.
The log traces every word taken on the east link, the weights that every
cell holds after every switch and the facts of each switch. After the
simulation the reference model reads that trace and judges every word
and every cell's weights. Each seed draws its own switch points.

A seed fails on a high or low phase under 4.34 ns, on beams that resume
later than 4,000 cycles after the first edge of the new clock, on any
east word that differs from the model's, on a word that changes or is
withdrawn before it is taken, on weights that differ from the rules of
the specification's sections 6.3 and 6.4, on a burst state that does not
hold the new plan's initial value at the reopen, on a leg enable change
that meets a core clock edge too closely (section 8.5 of the
specification), on beats or words that the partners and the core count
differently or a word taken twice, on a switch point that was not reached
as drawn, and on any outcome of a switch that differs from section 8.2 of
the specification and section 3 of the port and register behaviour.

All runs below were made on the sources of commit 80ac96c, whose RTL is
that of 5224629. The netlist runs used the final netlist of the signed-off
layout of release 1.2 (run s9, built from 5224629, sha256
2bf5834b97c4c0a26c29fc13fa48b46201d8e650848ce8cf3d25130ffca6f161).

.. code-block:: text

   make mode-switch-rtl BUILD=... SIM_BUILD=... SIM_THREADS=4
   mode_switch_rtl      seed 1   MODE SWITCH PASS                 exit 0     5.3 s
   mode_switch_rtl      seed 2   MODE SWITCH PASS                 exit 0     3.7 s
   mode_switch_rtl      seed 3   MODE SWITCH PASS                 exit 0     4.2 s
   mode_switch_rtl      seed 4   MODE SWITCH PASS                 exit 0     5.2 s
   mode_switch_rtl      seed 5   MODE SWITCH PASS                 exit 0     3.1 s
   mode_switch_rtl      seed 6   MODE SWITCH PASS                 exit 0     4.2 s
   mode_switch_rtl      seed 7   MODE SWITCH PASS                 exit 0     4.9 s
   mode_switch_rtl      seed 8   MODE SWITCH PASS                 exit 0     6.6 s
   mode_switch_rtl      seed 9   MODE SWITCH PASS                 exit 0     3.7 s
   mode_switch_rtl      seed 10  MODE SWITCH PASS                 exit 0     6.0 s
   mode_switch_rtl      seed 11  MODE SWITCH PASS                 exit 0     4.8 s
   mode_switch_rtl      seed 12  MODE SWITCH PASS                 exit 0     3.1 s
   mode_switch_rtl      seed 13  MODE SWITCH PASS                 exit 0     3.6 s
   mode_switch_rtl      seed 14  MODE SWITCH PASS                 exit 0     4.6 s
   mode_switch_rtl      seed 15  MODE SWITCH PASS                 exit 0     5.0 s
   mode_switch_rtl      seed 16  MODE SWITCH PASS                 exit 0     4.8 s
   make exit 0, 23 s

   make mode-switch-netlist NETLIST=.../s9/rbuild/illampu_bf/final/illampu_bf.v BUILD=... SIM_BUILD=... SIM_THREADS=4
   mode_switch_netlist  seed 1   MODE SWITCH PASS                 exit 0   161.7 s
   mode_switch_netlist  seed 2   MODE SWITCH PASS                 exit 0   117.0 s
   mode_switch_netlist  seed 3   MODE SWITCH PASS                 exit 0    60.1 s
   mode_switch_netlist  seed 4   MODE SWITCH PASS                 exit 0   178.4 s
   mode_switch_netlist  seed 5   MODE SWITCH PASS                 exit 0   108.2 s
   mode_switch_netlist  seed 6   MODE SWITCH PASS                 exit 0   121.7 s
   mode_switch_netlist  seed 7   MODE SWITCH PASS                 exit 0   116.3 s
   mode_switch_netlist  seed 8   MODE SWITCH PASS                 exit 0   104.0 s
   mode_switch_netlist  seed 9   MODE SWITCH PASS                 exit 0   148.4 s
   mode_switch_netlist  seed 10  MODE SWITCH PASS                 exit 0   155.4 s
   mode_switch_netlist  seed 11  MODE SWITCH PASS                 exit 0   102.0 s
   mode_switch_netlist  seed 12  MODE SWITCH PASS                 exit 0   169.0 s
   mode_switch_netlist  seed 13  MODE SWITCH PASS                 exit 0   189.6 s
   mode_switch_netlist  seed 14  MODE SWITCH PASS                 exit 0   172.5 s
   mode_switch_netlist  seed 15  MODE SWITCH PASS                 exit 0   153.2 s
   mode_switch_netlist  seed 16  MODE SWITCH PASS                 exit 0   198.8 s
   make exit 0, 11 min 11 s

Sixteen seeds ran on each, all passing. The seeds run four at a time with
one simulator thread each, and the reference model takes about one second
a seed. The RTL and netlist logs of each seed hold the same FIGURE and
TRACE lines, so every east word, every weight read back and every figure
below is the same on both.

1 Model data
============

``model/make_mode_switch.py`` writes ``tests/cases/mode_switch_bursts.hex``
(13,340 words) from the reference model and the fixed-point engine
reference. It replaces the earlier file, which held bursts off. The lock
and bench groups of the sign-off command passed with it in place. The file holds a pool of 32 snapshots, four weight sets for
every cell, and the beam of every cell for every pool snapshot under each
set. The test writes the registers below before it loads the weights.

==============  ===========  ==================================================
Register        Value        Reason
==============  ===========  ==================================================
BURST_CTRL      0x0000_0121  rise shift 1, noise shift 2, hangover 1
BURST_FLOOR     0x00A        91 of the pool's 1,536 beams under the loaded
                             set reach it, those toward the sources
NOISE_INIT      0x0009_0004  4 in AIS and 9 in VDE, so a state kept from the
                             old plan would show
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
Cut        the same bank with GRID_ORIGIN 0xAAAA_9000, half a pitch in u from
           the reset grid, for the update that the cut switch stops
=========  ===================================================================

Every epoch, the time between two plan-change words, starts with pool
snapshots 0 to 3, so an update on the first bank of an epoch gives the
engine set whatever the epoch. The other 28 snapshots hold two sources and
noise each and follow from an offset that moves with the epoch. Each
cell's beams differ between the loaded set and each other set, and
between the engine and cut sets, in at least 30 of the 32 snapshots, so a
lost or partial weight write changes its beams.

The sources move from cell to cell with every snapshot, so a burst opens
on a cell when a source points at it and closes two snapshots of its
channel after the source moves on. Over a run, bursts opened on 25 to 44
cells and closed on 4 to 44 cells of each channel of each plan. The
burst states take NOISE_INIT as it is at the memory clear after rst_n,
which is the reset value 8, so the model starts the first epoch from 8
and every later epoch from the written value of its plan.

2 Switch points
===============

The seed orders twelve units: six plain switches that take every pair of
a west point (idle or mid) and an east point (held, stream or busy) once,
one switch with WEIGHT_DATA writes in flight, one switch during an engine
update, two pairs in which the switch back is requested while the first
switch of the pair settles, one switch that stops the clock inside an
engine cell write (cut), and one switch with a burst descriptor held on
the east link (descriptor). The rewrite is kept ahead of the engine
update. The point of every switch but the engine, cut and return
switches is sought from eight snapshots after the previous switch, and
that of the engine and cut switches from the drawn place in the update.

Every switch other than the cut, the descriptor and the second of a pair
is requested at a point reached as follows. The east link is stalled from
the first beat of a snapshot to the first beat of the next, which fills
the egress FIFO. At the idle point the request follows 12 cycles after
the last beat of that next snapshot, with a word held. At the mid point
it follows a drawn beat (2 to 16), with the next beat offered. At the
request the east link stays stalled (held), is released with
``dmd_ready`` high (stream), or is released with ``dmd_ready`` low in a
random half of the cycles (busy). The stall of a held word ends 400
clk_ais cycles after the CTRL write.

The special switches are set up as listed below.

==========  ===================================================================
Switch      Set-up
==========  ===================================================================
weight      Twelve WEIGHT_DATA writes of the rewritten set to a drawn cell
            start as the CTRL write completes and run through the close, the
            clock change and the reopen wait. They must be done before the
            reopen.
engine      The CTRL write of the switch before sets CTRL[2], so the epoch's
            first bank starts an update. Once STATUS[3] is seen, CTRL[2] is
            cleared and the point is sought after a drawn delay in the search
            (200 to 32,000 core cycles), in the cell writes (34,500 to 48,700)
            or after the end (51,800 to 54,300).
cut         GRID_ORIGIN is set for the cut set and CTRL[2] in the switch
            before. Once STATUS[3] is seen, CTRL[2] is cleared and the test
            waits until a drawn number of cells (1 to 40) is written. It
            then holds ``dmd_plan_ack`` at the old plan, pauses the west feed,
            requests the switch once every beam is taken, and resumes the feed
            after the close. When the next cell write starts, it lets the
            acknowledge go a drawn number of core edges (0 to 12) later, so
            the old clock stops inside that write. GRID_ORIGIN returns to its
            reset value after the switch.
descriptor  With the egress FIFO filled as above, words are taken one at a
            time (``dmd_ready`` high for one cycle) until a descriptor is
            offered, and the switch is requested with it held.
first       A plain point, with the east link streaming or busy.
return      Requested 0 to 40 AIS cycles after the close of the first switch,
            before its new clock, or on edge 0 to 560 of its new clock.
==========  ===================================================================

The cut switch is placed this way because a close with the egress FIFO
full leaves the sequencer stalled on its pass credit, and the weight
writer takes a cell only while the sequencer is idle or two passes away
from that cell. With the feed running, the first trial of the cut found
the writer waiting for its grant from the close to the flush, so no write
was cut.

The seeds drew the points below. The engine point is the state of the
update at the engine switch, and Cells counts the cells that took the
engine's weights. The cut switch left every cell below the partly
written one with the cut set, because the engine writes the cells in
index order, and the partly written cell with the cut set in elements 0
to Last. Samples counts the samples of that cell compared after the cut.

====  ======  =======  =====  =======  ========  ======  =========  ====  =======  ==========
Seed  Engine  Engine   Cells  Rewrite  Rewrite   Cut     Partly     Last  Samples  Descriptor
      switch  point           switch   cell      switch  written                   switch
====  ======  =======  =====  =======  ========  ======  =========  ====  =======  ==========
1     13      writing  5      7        41        2       40         20    140      3
2     10      search   0      7        27        5       34         20    87       1
3     13      search   0      3        5         0       44         22    129      9
4     7       writing  18     6        32        13      13         23    8        8
5     12      search   0      8        5         9       30         17    50       13
6     2       writing  32     1        30        7       42         17    53       8
7     13      search   0      9        26        0       28         15    141      4
8     8       done     48     4        13        5       13         26    145      13
9     11      search   0      3        33        2       9          14    106      10
10    4       writing  15     2        10        12      35         20    17       5
11    7       search   0      0        1         12      14         22    17       6
12    4       search   0      2        16        10      18         18    37       8
13    6       search   0      3        22        10      28         21    26       5
14    7       search   0      6        6         1       13         24    100      10
15    13      search   0      9        31        5       36         23    115      0
16    13      search   0      1        31        0       25         14    142      3
====  ======  =======  =====  =======  ========  ======  =========  ====  =======  ==========

The last element of the partly written cell was taken by its memory on
edge 6 of the new clock in every seed. The engine issues elements on the
first edges of the new clock until the flush, which the control unit
raises on edge 2, takes effect on edge 3, and the lane's write path adds
its own delay.

3 Outcome checked
=================

From the specification and the reference model the test expects the
following at every switch:

- From the close on, only the word offered in the close cycle may be
  taken, and nothing else is offered before the plan-change word.
- At every core clock edge, across the close, the clock change and the
  reopen too, a word that was offered and not taken at the edge before is
  still offered, unchanged.
- At the close of every switch but the second of a pair, at least one
  burst is open in the burst state memory.
- ``chn_ready`` stays low until the new clock runs, and is first seen
  high on edge 644 of the new clock, with its first edge numbered 0. At
  that edge every burst state of both channels holds the new plan's
  NOISE_INIT and zero in its other fields.
- The plan-change word is offered by edge 700 of the new clock.
- The first beam sample is taken within 4,000 cycles of the first edge of
  the new clock. For the first switch of a pair the cycles run on through
  the second switch, so the figure covers both.
- No word of an epoch carries a stamp at or above the count of snapshots
  of its channel complete at the close, so the snapshot cut by the close
  gives no beam.
- The weights that every cell holds after every switch follow from the
  loaded set by the rules of the specification: the rewritten cell takes
  the rewritten set in elements 0 to 11, a complete update gives every
  cell the engine set, an update cut in its search changes no cell, an
  update cut in its writes gives some cells and not all the engine set,
  and the cut update leaves the cells below the partly written one with
  the cut set, the partly written cell with the cut set in elements 0 to
  k (k from 0 to 30, the last element written) and its earlier weights
  above, and UPDATES unchanged. A complete update leaves the engine
  model's cluster count in CLUSTER_COUNT.
- In every epoch the samples are exactly the reference model's sequence
  from the first snapshot of the epoch, in beam order (snapshot, pass,
  lane), with channel, cell, open flag, time stamp and beam, cut short
  anywhere. The model forms each beam from the weights that the cell
  holds and steps the burst state of its cell and channel from the
  epoch's initial state. During an epoch in which an update runs, a cell
  that the update gives new weights may change to them once, at any beam.
  The partly written cell keeps its earlier weights up to the cut.
- The descriptors of every epoch are exactly the model's sequence, cut
  short anywhere, and every descriptor of a beam two passes or more ahead
  of a sample taken was taken. In the last epoch every descriptor is
  taken.
- FRAME_ERRORS reads 0 and IRQ_STATUS[3] is clear at the end.
- After the last switch every snapshot gives all its beams.

4 Results
=========

Every seed passed on the RTL and on the netlist. The table below gives
each seed's totals. Samples and Descriptors count the words compared with
the model over the run, and Wrong those that differed. Bursts open gives
the range over the switches of the open states at the close, and Closed
on the fewest cells on which bursts closed in one channel of one plan.
Resume counts edges of the new clock from its first edge, for single
switches and for the first switch of a pair, and Stop is the longest low
phase from the close to the reopen.

====  =======  ===========  =====  ===========  ===========  ==========  ============  ============
Seed  Samples  Descriptors  Wrong  Bursts open  Closed on    Resume      Resume        Stop (ns)
                                   at a close   cells (min)              (pair)
====  =======  ===========  =====  ===========  ===========  ==========  ============  ============
1     10839    827          0      3 to 14      31           687 to 740  1412 to 1413  21.5 to 32.8
2     9391     690          0      3 to 14      15           687 to 739  1451          22.9 to 31.8
3     9578     657          0      4 to 14      31           687 to 740  1413          21.4 to 32.7
4     11020    880          0      5 to 12      5            687 to 740  1413 to 1451  21.6 to 34.5
5     8956     668          0      3 to 14      14           687 to 739  1451          25.5 to 34.4
6     11658    945          0      3 to 17      31           687 to 740  1412 to 1450  21.4 to 34.0
7     9762     732          0      3 to 13      31           687 to 740  1451          21.9 to 33.3
8     11366    912          0      3 to 15      32           687 to 740  1450 to 1451  21.8 to 34.6
9     8083     576          0      5 to 12      31           687 to 740  1451          22.4 to 34.2
10    10584    857          0      5 to 15      31           687 to 740  1451          21.3 to 32.3
11    7646     515          0      4 to 13      31           687 to 740  1413          21.3 to 32.1
12    8237     598          0      3 to 16      27           687 to 740  1450 to 1451  22.5 to 34.7
13    8922     661          0      3 to 16      32           687 to 740  1413          21.5 to 33.0
14    8337     589          0      3 to 12      4            687 to 739  1413 to 1451  22.8 to 33.3
15    10995    838          0      3 to 13      5            687 to 739  1413 to 1451  22.4 to 33.9
16    9778     741          0      3 to 14      31           687 to 739  1413 to 1450  22.2 to 33.2
====  =======  ===========  =====  ===========  ===========  ==========  ============  ============

In all, 155,152 samples, 11,686 descriptors and 224 plan-change words
were compared with the model, and none differed. The shortest high and
low phase over each whole run is 4.340 ns, half the clk_ais period, and
every switch took its longest low phase while the clock changed. Every
reopen and every plan-change word was on edge 644. The links reopened for
one cycle between the two switches of a pair, in which one beat was taken
or none, and the epoch between them gave no beam. A word held at the
close, a descriptor at every descriptor switch, stayed offered until the
stall ended about 400 cycles later and was taken on the old clock. The
plan outputs change only after that (section 8.2), so no word was offered
when the old clock stopped, and the offer rule across the clock change
was met with the east link empty in every switch.

The table below gives every switch of seed 1. The point is the kind, the
west point and the east point, and for a switch back the time from the
close of the first switch to the request, or the edge of the first
switch's new clock on which it was requested. Beats counts the beats of
the open snapshot at the close, Open the open burst states at the close
and Held word the kind of word offered in the close cycle. Samples and
Descr. count the words compared in the epoch that the switch starts.

==  ==========  ===========================  =====  ====  ==========  ==============  =========  ======  ======  =======  ======  =====
#   Direction   Point (kind, west, east)     Beats  Open  Held word   High, low (ns)  Stop (ns)  Reopen  Resume  Samples  Descr.  Wrong
==  ==========  ===========================  =====  ====  ==========  ==============  =========  ======  ======  =======  ======  =====
0   AIS to VDE  plain, idle, busy            32     11    none        4.340, 4.340    26.443     644     687     445      22      0
1   VDE to AIS  plain, idle, stream          32     7     none        4.340, 4.340    22.270     644     740     3216     336     0
2   AIS to VDE  cut, paused, drained         32     14    none        4.340, 4.340    29.447     644     687     450      21      0
3   VDE to AIS  descriptor, any, descriptor  32     7     descriptor  4.340, 4.340    29.790     644     739     433      23      0
4   AIS to VDE  plain, idle, held            32     9     sample      4.340, 4.340    32.765     644     687     437      18      0
5   VDE to AIS  first, mid 7, busy           21     6     none        4.340, 4.340    25.746     644     1412    0        0       0
6   AIS to VDE  return, 215 ns               0      0     none        4.340, 4.340    28.611     644     687     433      20      0
7   VDE to AIS  weight, idle, held           32     5     sample      4.340, 4.340    24.094     644     739     445      25      0
8   AIS to VDE  plain, mid 12, stream        26     13    none        4.340, 4.340    26.147     644     687     440      24      0
9   VDE to AIS  plain, mid 11, busy          24     8     sample      4.340, 4.340    21.512     644     740     433      28      0
10  AIS to VDE  plain, mid 4, held           19     10    sample      4.340, 4.340    27.987     644     687     444      13      0
11  VDE to AIS  first, idle, stream          32     3     none        4.340, 4.340    29.406     644     1413    0        0       0
12  AIS to VDE  return, edge 163             0      0     none        4.340, 4.340    26.037     644     687     2889     262     0
13  VDE to AIS  engine, mid 8, stream        22     5     none        4.340, 4.340    24.788     644     739     384      24      0
==  ==========  ===========================  =====  ====  ==========  ==============  =========  ======  ======  =======  ======  =====

Epoch 0 gave 390 samples and 11 descriptors before the first switch. The
long epochs, of 2,889 and 3,216 samples, carry the engine and cut
updates. Some lines of the seed 1 log follow.

.. code-block:: text

   FIGURE switch 2 to_vde cut after 40 cells, clock released 6 edges into the next write at 1084717.9 ns, last write cell 40 element 20 on new edge 6, updates 0 and 0
   FIGURE switch 3 to_ais bursts open at the close 7, word offered at the close 40a000093f000000 (valid 1), words waiting on the new clock 0
   FIGURE cut switch 2: 40 cells took the cut update's weights, cell 40 holds them in elements 0 to 20 and its earlier weights above
   FIGURE engine switch 13 writing: 5 cells took the engine's weights, 5 of 48 hold them
   FIGURE partly written cell 40: 140 samples compared after the cut
   FIGURE bursts vde channel 0: opened on 42 cells, closed on 42 cells
   FIGURE model words compared: 10839 samples, 827 descriptors, 14 plan words
   MODE SWITCH PASS

5 Must-fail runs
================

``make sim-fault-checks`` reruns the test on seed 1 of the RTL with bad
inputs, each judged by the model as well, and passes only when every run
fails with its own message in the log. The first ten runs were kept from
the earlier test, and each now names its message. ``+corrupt_beam`` flips
the lowest bit of one beam of the model data, and ``+corrupt_weight``
writes one weight of cell 7 with bit 24 flipped. The six new runs are
these:

- ``+change_held`` changes the word held at the first close for one core
  cycle, for the offer rule.
- ``+drop_descriptor`` forces the egress's descriptor input low for one
  cycle after the first reopen, for the descriptor comparison and the
  count of descriptors owed.
- ``+wrong_partial`` makes the model expect the whole cut set in the
  partly written cell, for the weight rules and that cell's beams.
- ``+cut_offset=40`` lets the acknowledge go after the cell write ends,
  for the check that the cut falls inside a cell.
- ``+burst_floor=1023`` writes BURST_FLOOR so that no burst opens, for
  the open bursts at the close (it fails the descriptor point and the
  model comparison as well).
- ``+noise_init_offset=1`` expects NOISE_INIT one higher, for the burst
  states at the reopen.

.. code-block:: text

   make sim-fault-checks
   mode_switch_resume_limit     MODE SWITCH FAIL: 0 model errors, bench failed   exit 3 (must fail)
   mode_switch_resume_limit     14 lines with "beams resumed"
   mode_switch_ack_first        MODE SWITCH FAIL: 636 model errors, bench failed exit 3 (must fail)
   mode_switch_ack_first        72 lines with "ERROR"
   mode_switch_phase_limit      MODE SWITCH FAIL: 0 model errors, bench failed   exit 3 (must fail)
   mode_switch_phase_limit      40 lines with "at the core clock"
   mode_switch_enable_quiet     MODE SWITCH FAIL: 0 model errors, bench failed   exit 3 (must fail)
   mode_switch_enable_quiet     40 lines with "limit 20.000 ns"
   mode_switch_plain_gate       MODE SWITCH FAIL: 0 model errors, bench failed   exit 3 (must fail)
   mode_switch_plain_gate       15 lines with "seen at the edge"
   mode_switch_open_gate        MODE SWITCH FAIL: 519 model errors, bench failed exit 3 (must fail)
   mode_switch_open_gate        7 lines with "seen at the enable"
   mode_switch_bad_beam         MODE SWITCH FAIL: 3 model errors, bench passed   exit 2 (must fail)
   mode_switch_bad_beam         3 lines with "beam mismatch"
   mode_switch_bad_weight       MODE SWITCH FAIL: 17 model errors, bench passed  exit 2 (must fail)
   mode_switch_bad_weight       12 lines with "beam mismatch"
   mode_switch_late_engine      MODE SWITCH FAIL: 1 model errors, bench failed   exit 3 (must fail)
   mode_switch_late_engine      1 lines with "engine update over before the request"
   mode_switch_no_data          MODE SWITCH FAIL: trace not read                 exit 3 (must fail)
   mode_switch_no_data          1 lines with "not read whole"
   mode_switch_changed_word     MODE SWITCH FAIL: 0 model errors, bench failed   exit 3 (must fail)
   mode_switch_changed_word     2 lines with "changed before it was taken"
   mode_switch_lost_descriptor  MODE SWITCH FAIL: 5 model errors, bench passed   exit 2 (must fail)
   mode_switch_lost_descriptor  5 lines with "descriptor mismatch"
   mode_switch_wrong_partial    MODE SWITCH FAIL: 63 model errors, bench passed  exit 2 (must fail)
   mode_switch_wrong_partial    12 lines with "differ from the rule"
   mode_switch_late_cut         MODE SWITCH FAIL: 1 model errors, bench failed   exit 3 (must fail)
   mode_switch_late_cut         2 lines with "not inside a cell"
   mode_switch_quiet_bursts     MODE SWITCH FAIL: 68 model errors, bench failed  exit 3 (must fail)
   mode_switch_quiet_bursts     12 lines with "no burst open at the close"
   mode_switch_stale_states     MODE SWITCH FAIL: 0 model errors, bench failed   exit 3 (must fail)
   mode_switch_stale_states     14 lines with "differ from the new plan's initial state"
   reset_x_skip_reset       RESET X FAIL: 602715 errors      exit 1 (must fail)
   make exit 0, 59 s

The lost descriptor fails the comparison from the place where it was
dropped, and the count of descriptors owed:

.. code-block:: text

   INFO: 602036.2 ns: descriptor 42f00004e0000812 dropped at the egress
   ERROR: descriptor mismatch, epoch 1 descriptor 0: 431000047f00080b, model 42f00004e0000812
   ERROR: descriptor mismatch, epoch 1: 21 descriptors taken, 22 owed by the samples taken

The model that expects a whole cell fails on the weights read back and on
that cell's beams:

.. code-block:: text

   ERROR: epoch 3: weights of cell 40 differ from the rule in elements 21,22,23,24,25,26,27,28,29,30,31
   ERROR: beam mismatch, epoch 3 sample 26 (snapshot 0 pool 0, channel 0, cell 40): 05000000fecb00f8, model 050000000005fffe

Two failures were seen while the test was written and are not kept as
targets. With NOISE_INIT 5 in AIS, seed 14 closed bursts on only 3 cells
of AIS channel 1 (at least 4 are required); the AIS value was lowered to
4, after which every seed from 1 to 16 passed, seed 14 with 4 cells. The
first cut trials, made with the feed running, found no cell write while
the clock was held, as section 2 describes.

6 What the figures rest on
==========================

All runs are in zero delay. The netlist runs with the kit's cell models
and no timing, so its phases are those of the leg clocks at the
multiplexer output, without the rise and fall skew of the cells, which
the pulse-width check of sign-off covers. The memories are the
testbench's behavioural model, which reads and writes on the falling edge
as the macro does; the weights and burst states are read from its array
by instance name, which the netlist keeps. No figure here rests on the
memory's typical-only timing view, so none is marked as an estimate. The
engine timing that places the engine points was read off the RTL, and
the points are checked on both runs by STATUS[3], UPDATES, CLUSTER_COUNT
and the weights read back. The cut point is placed from the memory
writes, on both runs.

The test leaves the following unchecked:

- The cut switch needs the egress drained and the feed paused. In
  ordinary traffic a plan change during an update found the writer
  waiting for its grant, so the cut cell is reached only in this set-up,
  and the partly written cell was always the next in index order.
- Which element is last is fixed by the RTL's timing, 14 to 26 here.
  The specification gives only the range, and the test takes k from the
  last memory write and checks the cell against it.
- No word is offered when the old clock stops, because the plan outputs
  change only after the held word is taken. The offer rule is checked at
  every edge, but a word waiting through the clock change does not occur.
- The rule that a descriptor two passes behind a taken sample was taken
  is the test's own, from the order of the egress queue. The
  specification leaves the interleaving of samples and descriptors free.
- Bursts close on few cells in AIS channel 1 in seeds 4, 14 and 15 (4 or
  5 cells), because every epoch starts with the same four bank snapshots
  and the short AIS epochs give each channel about five snapshots.
- The rewrite covers 12 elements of one cell, and the switch back of a
  pair is always a plain plan change. A reset, or a CTRL write that does
  not change the plan, during a switch is not run, and no switch meets a
  full window (``chn_ready`` low for back-pressure).
- A cut that leaves a cell whose weights were never valid is not run, so
  the valid flag of a partly written cell is checked only as unchanged
  and set.
- The must-fail runs use the RTL only.

Not run: a timing simulation with back-annotated delays.
