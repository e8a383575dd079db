.. ============================================================================
.. mode_switch.rst : mode-switch results for hand-off
.. ============================================================================

===================
Mode-switch results
===================

The mode-switch test runs the block with a channelizer model on the west
link, a demodulator model on the east link and an APB master, and
switches the plan eight times, alternately to VDE and to AIS, while beams
are streaming. It probes clk_core at the output of the core scan
multiplexer. It fails on a high or low phase under 4.34 ns, on beams
that resume later than 4,000 cycles after the first edge of the new
clock, on a leg enable change that meets a core clock edge too closely
(section 8.5 of the specification), on beats or words that the partners
and the core count differently or a word taken twice, and on any outcome
of a switch that differs from section 8.2 of the specification and
section 3 of the port and register behaviour.

All runs below were made on commit f22b56f, whose RTL is that of
7698ed0. The netlist run used the final netlist of the layout of 7698ed0
(run t9, signed in s3), whose layout inputs are unchanged at f22b56f.

.. code-block:: text

   make mode-switch-rtl
   mode_switch_rtl          MODE SWITCH PASS                 exit 0    0.7 s

   make mode-switch-netlist NETLIST=/var/cache/illampu_bf/build/illampu_bf/final/illampu_bf.v
   mode_switch_netlist      MODE SWITCH PASS                 exit 0   20.9 s

1 Switch points
===============

Each switch is requested after five more snapshots of the running plan,
with the east link stalled. Switches 0 and 1 wait twelve cycles after a
snapshot's first beat and then for a beam word to be offered, so the
request finds all 32 beats taken and the west link idle. Switches 2 to 7
keep the east link stalled for one more snapshot, which fills the egress
FIFO, and are requested after beat 13 of the next snapshot with beat 14
offered. The links close 13 to 15 beats later, because the CTRL write
crosses from the APB domain first, so the close falls inside the
snapshot with a beat offered. At the request the east link is left
stalled (held), released with ``dmd_ready`` high (stream), or released
with ``dmd_ready`` low in a random half of the cycles (busy). The stall
of a held word ends 400 clk_ais cycles after the write.

The close is the first core cycle after the write with ``chn_ready``
low. The test fails when a point is not reached as listed: a close
inside the snapshot with ``chn_valid`` high for switches 2 to 7, a held
word at the close, or a word taken in the last open cycle for the stream
points.

2 Outcome checked
=================

From the specification the test expects the following at every switch:

- From the close on, only the word offered in the close cycle may be
  taken, and nothing else is offered before the plan-change word.
- No beam sample of the old plan carries a time stamp at or above the
  number of snapshots of its channel that were complete at the close, so
  the snapshot cut by the close gives no beam.
- ``chn_ready`` stays low until the new clock runs, and is first seen
  high on edge 644 of the new clock, with its first edge numbered 0.
- The plan-change word is offered by edge 700 of the new clock.
- FRAME_ERRORS reads 0 and IRQ_STATUS[3] is clear at the end.
- After the last switch every snapshot gives all its beams (384 samples
  of eight snapshots).

3 Results
=========

The table gives each switch. Link states are ``chn_valid``,
``chn_ready``, ``dmd_valid`` and ``dmd_ready`` in that order, in the
last cycle with the links open and in the close cycle. Phases count from
the CTRL write to the STATUS read that ends the switch, and the stop is
the longest low phase in that time. Cycles count edges of the new clock
from its first edge. The RTL and the netlist printed the same figures
for every switch (the two logs' figure lines compare equal), so each
cell holds both.

=  ==========  ====  ======  ==============  ==========  =====  ==============  =========  =============  ===============
#  Direction   West  East    Beats at close  Links       Words  High, low (ns)  Stop (ns)  Reopen (edge)  Resume (cycles)
=  ==========  ====  ======  ==============  ==========  =====  ==============  =========  =============  ===============
0  AIS to VDE  idle  held    32 of 32        0110, 0010  1      4.340, 4.340    32.589     644            687
1  VDE to AIS  idle  held    32 of 32        0110, 0010  1      4.340, 4.340    29.824     644            739
2  AIS to VDE  mid   held    28 of 32        1110, 1010  1      4.340, 4.340    33.293     644            687
3  VDE to AIS  mid   held    27 of 32        1110, 1010  1      4.340, 4.340    26.340     644            739
4  AIS to VDE  mid   stream  26 of 32        1111, 1001  0      4.340, 4.340    27.745     644            687
5  VDE to AIS  mid   stream  26 of 32        1111, 1001  0      4.340, 4.340    28.982     644            739
6  AIS to VDE  mid   busy    26 of 32        1110, 1010  1      4.340, 4.340    26.189     644            687
7  VDE to AIS  mid   busy    26 of 32        1110, 1011  1      4.340, 4.340    21.858     644            740
=  ==========  ====  ======  ==============  ==========  =====  ==============  =========  =============  ===============

High and low phases are both 4.340 ns in every row, which is half the
clk_ais period, and every limit is met: no phase is under 4.34 ns and
the latest resume is 740 cycles against 4,000. Words taken counts the
words taken from the close to the plan-change word. At the stream points
the last open cycle took the word it offered and no other word followed,
and at switch 7 the word offered at the close was taken in that cycle.
The plan-change word was first seen on edge 644 at every switch, with
``chn_ready``. Outside the switches the phases are 4.340 ns as well.

The time stamps confirm the drop of the partial snapshot. In each AIS
epoch the last stamps sent were 2 and 2 (1 in the first) against 3 and 3
complete snapshots (3 and 2 in the first), and in each VDE epoch 5
against 6.

.. code-block:: text

   FIGURE switch 3 to_ais west mid east held: request after beat 13 links 1110, close after beat 27 links 1010, last open 1110
   FIGURE switch 3 to_ais phases high 4.340 low 4.340, stop 26.340 between highs of 4.883 and 4.340
   FIGURE switch 3 to_ais words after close 1, plan word 644, reopen 644, resume 739, complete snapshots 6 0
   FIGURE epoch 3 last stamps 5 -1 of complete snapshots 6 0
   FIGURE frame_errors 0
   FIGURE west_beats_partner 1919
   FIGURE west_beats_core 1919
   FIGURE east_words_partner 2305
   FIGURE east_words_core 2305
   FIGURE leg_enable_changes ais_on 9 vde_on 8

4 Must-fail runs
================

``make sim-fault-checks`` reruns the test on bad inputs and passes only
when every run fails. Two runs are new and give the assertion that an
enable rises only while the core clock is stopped its first failures.
It is written twice, for the two orders in which the enable and the
probe edge can change within one time step, and each run must show its
own message in the log. ``+gate_without_latch`` replaces both leg gates
with plain AND gates, so the edge on which an enable rises reaches the
core clock after the enable. ``+vde_gate_open`` holds the VDE gate open,
so the edge reaches it before the enable. That run turns the phase and
quiet-window limits off so that their errors do not crowd out the
report.

.. code-block:: text

   make sim-fault-checks
   mode_switch_resume_limit MODE SWITCH FAIL: 8 errors       exit 1 (must fail)
   mode_switch_ack_first    MODE SWITCH FAIL: 122 errors     exit 1 (must fail)
   mode_switch_phase_limit  MODE SWITCH FAIL: 60980 errors   exit 1 (must fail)
   mode_switch_enable_quiet MODE SWITCH FAIL: 27 errors      exit 1 (must fail)
   mode_switch_plain_gate   MODE SWITCH FAIL: 17 errors      exit 1 (must fail)
   mode_switch_plain_gate   9 lines with "seen at the edge"
   mode_switch_open_gate    MODE SWITCH FAIL: 62 errors      exit 1 (must fail)
   mode_switch_open_gate    4 lines with "seen at the enable"
   reset_x_skip_reset       RESET X FAIL: 602715 errors      exit 1 (must fail)

The open-gate run also fails the checks of the close, the reopen edge,
the plan-change word, the stamps and FRAME_ERRORS. The check of words
offered after the close was seen to fail once by hand, with the egress
forced open, and the check of the point reached with the request moved
to beat 28, which closes after the last beat. Neither of those two runs
is kept as a target.

5 What the figures rest on
==========================

Both runs are in zero delay. The netlist runs with the kit's cell models
and no timing, so its phases are those of the leg clocks at the
multiplexer output, without the rise and fall skew of the cells, which
the pulse-width check of sign-off covers. The memories are the
testbench's behavioural model, which reads and writes on the falling edge
as the macro does. No figure here rests on the memory's typical-only
timing view, so none is marked as an estimate.

No weights are loaded, so no burst descriptor is in flight at any switch
point, and the drop of descriptors is not exercised. The close never
meets a full window (``chn_ready`` low for back-pressure), a CTRL write
during a switch, or a reset. The busy points depend on the seed, and
only seed 1 was run. The check of words taken after the close and the
check that the plan-change word waits for a held word were not seen to
fail.

Not run: a timing simulation with back-annotated delays, and seeds other
than 1.

Sign-off run s4 ran both targets again on commit da2cad2, whose clock
merge is one a211o cell in place of the OR merge and the core scan mux,
on its RTL and on its own final netlist. Every switch point gave the
figures of the table above (shortest high and low phase 4.340 ns, reopen
on edge 644, resume after 687 to 740 cycles, no framing error), and both
targets ended in MODE SWITCH PASS.
