.. ============================================================================
.. interface.rst : behaviour at the ports and registers
.. ============================================================================

======================================
Illampu-BF port and register behaviour
======================================

1 Links
=======

1.1 West link
-------------

A beat is transferred in a cycle of the core clock in which ``chn_valid``
and ``chn_ready`` are both high. ``chn_ready`` does not depend on
``chn_valid`` in the same cycle. Snapshots are framed by ``chn_first`` as
the specification's section 3.1 states. Every transferred beat of a
complete snapshot is beamformed exactly once, unless a plan change or
rst_n drops it (sections 3 and 4 below).

``chn_ready`` is low:

- while rst_n is low, and after it until the memories are cleared, the
  configuration has arrived and both acknowledges equal AIS, at most 700
  cycles after the later of the release and the acknowledges;
- while the links are closed for a plan change;
- while all 16 window slots hold snapshots whose beams are not finished,
  which is how back-pressure from the east link reaches the west link.

1.2 East link
-------------

A word is transferred in a cycle in which ``dmd_valid`` and ``dmd_ready``
are both high. ``dmd_valid`` and ``dmd_data`` are driven from registers. A
word once offered is held, unchanged, until it is taken, whatever else
happens, except rst_n. ``dmd_valid`` never depends on ``dmd_ready`` in the
same cycle. No word is dropped or sent twice for back-pressure of any
length: the beam sequencer starts a pass only when the egress FIFO can
hold its worst-case output.

Samples leave in beam order: snapshots in arrival order, then passes 0 to
15, then lanes 0 to LANES - 1. Descriptors leave in the same order among
themselves. The interleaving of samples and descriptors is free. A
plan-change descriptor follows every word of the old plan and precedes
every word of the new one.

2 Registers
===========

2.1 Accesses
------------

An APB access takes two cycles of pclk, or more while ``apb_pready`` is
low. Reads return the register contents of the cycle in which
``apb_penable`` is first high. Accesses to undefined offsets, and writes
to read-only registers, complete in two cycles with ``apb_pslverr`` high,
read 0 and change nothing.

2.2 APB writes against the core copy
------------------------------------

A write to a configuration register takes effect in the core within 200
core cycles. Writes that arrive while a transfer to the core is in flight
are merged: the core receives the latest value of every register, and
never a mix of two writes to one register. A write of CTRL[0] starts a
plan change once it reaches the core (section 3).

Units take their configuration at their own points, listed below, so
which beam, snapshot or update first sees a new value is free within the
200 cycles.

===============================================  ==========================================
Point                                            Registers
===============================================  ==========================================
each beam, at its element 0, in each lane        BEAM_SHIFT
each beam, in the burst detector                 CTRL[1], BURST_CTRL, BURST_FLOOR
each snapshot's start, in the covariance unit    COV_SHIFT
every cycle, in the covariance unit              COV_COUNT
each bank swap, in the engine                    CTRL[2], GRID_ORIGIN, GRID_PITCH,
                                                 DETECT_LEVEL, MERGE_LIMIT, RESIDUAL_FLOOR,
                                                 NEWTON_LIMIT
the start of the burst state clear               NOISE_INIT
===============================================  ==========================================

2.3 Status against the core
---------------------------

Read-only registers are copies of core state that lag it by up to 200
core cycles. A set of cluster directions, their count and UPDATES always
come from one update.

2.4 Weight writes against lane reads
------------------------------------

A WEIGHT_DATA write holds ``apb_pready`` low until the word is in its
weight memory, then increments WEIGHT_ADDR[4:0]. The wait does not depend
on when the channelizer sends its next beat or when the demodulators take
words. The specification's section 6.4 gives its bound and the case that
extends it, an engine update in progress.
A write that reaches the core after rst_n ends waits until the weight
clear has ended, and its word is kept. The engine's own writes and
WEIGHT_DATA writes are carried out one after the other. A cell that the
engine has ready when its weight writer is free goes ahead of a waiting
WEIGHT_DATA write. A weight write, from either source, is never mixed into
a beam: every beam of a pass uses the weights of a cell either all from
before or all from after a write burst of that cell. Which snapshot first
uses new weights is free. A beam formed from the weights of a cell before
its element 31 was first written after rst_n opens no burst.

2.5 Bank swap against engine reads
----------------------------------

An engine update reads only the frozen bank, which does not change while
the update runs. DEBUG_ADDR reads the frozen bank at the moment the read
is carried out. With CTRL[2] clear the banks swap whenever the
accumulating bank is full, so two debug reads may see different banks;
STATUS[4] gives the frozen bank.

2.6 Update cut
--------------

STATUS[6] is the APB copy of the engine's update cut flag, which the
specification's section 6.3 defines. The edges of the new clock in a
plan change are numbered as in the specification's section 8.2, where
the active plan changes on edge 2 and the engine takes the flush on
edge 3. An update is in progress while engine busy (STATUS[3]) is set in
the core, from the bank swap that starts it until it is published, and
a plan change ends an update when one is still in progress at edge 3.
The flag changes only at the events in the table, at the core clock
edges given.

================================  ========================================================
Event                             Flag in the core
================================  ========================================================
rst_n                             0 at once, and 0 after it ends
Plan change, update ended         1 from edge 3 of the new clock, whether or not a cell's
                                  weight write was cut
Plan change, no update ended      unchanged
Update completed                  0 from the edge at which UPDATES counts it
WEIGHT_DATA or DEBUG_ADDR write   unchanged
CTRL write, no plan change        unchanged
presetn, no plan change           unchanged
================================  ========================================================

Events that meet resolve as follows.

- A plan change and an update completion never fall on one edge. The
  flush ends the update, so an update that would complete on edge 3 is
  not counted and the flag is set.
- An update that completes after the CTRL[0] write but before edge 3,
  while the partners change their clocks, is counted and clears the
  flag. The change then ends no update.
- A second plan change while the flag is 1 leaves it at 1, whether or
  not it ends an update.
- rst_n clears the flag whatever else happens in that cycle.

STATUS[6] lags the flag as section 2.3 gives, up to 200 core cycles. It
reads 0 during rst_n and until the first status copy after rst_n ends,
as STATUS[4:0] do, and the same after presetn ends. presetn does not
change the flag in the core, so the first copy after presetn shows the
flag as it was. A presetn that changes the plan from VDE to AIS while an
update is in progress sets the flag as any plan change does.

STATUS[6], STATUS[4:0] and UPDATES of one status copy come from one
core cycle. The copy in which UPDATES first counts an update completed
after a cut shows STATUS[6] at 0, unless a later plan change has ended
another update before the copy was taken. A STATUS read that shows the
new plan in STATUS[0] and STATUS[1] low comes from a copy taken after the
links reopened, and so after edge 3, and its STATUS[6] includes that
plan change. So does every STATUS read after IRQ_STATUS[2] is set for
the change. A read with STATUS[1] high may show the flag from before
edge 3. No IRQ_STATUS bit follows STATUS[6], and the flag has no effect
on the block's function.

3 Plan change against traffic
=============================

A plan change follows the specification's section 8.2. Seen at the
ports:

1. ``chn_ready`` falls. A beat offered after that waits. A word offered
   on ``dmd_data`` stays offered until taken, after which ``dmd_valid``
   stays low.
2. ``chn_plan`` and ``dmd_plan`` change to the new plan. The partners may
   change their clocks from then on.
3. Once both acknowledges equal the new plan, the core clock changes
   source. Its low phase before the change and its first high phase are
   whole.
4. Within 700 cycles of the new clock, a plan-change descriptor is
   offered and ``chn_ready`` rises, on the edges that the specification's
   section 8.2 gives.

The partial snapshot at the ingress, snapshots waiting in the window and
words in the egress FIFO that were not yet offered are dropped. The
dropped partial snapshot is not a framing error. Weights
and configuration are kept. An engine update in progress ends without
publishing, and a cell whose weight write it cuts keeps some old and
some new weights, as the specification's section 6.3 gives. Such a
change sets STATUS[6] on edge 3 of the new clock, and a change while no
update is in progress leaves it as it is (section 2.6). A CTRL[0] write
during a plan change is acted on when the change ends.

4 Resets against traffic
========================

rst_n alone, at any time:

- clears the core at once. ``dmd_valid`` falls, and the word that was
  offered is lost. ``chn_ready`` falls.
- after it ends, the memories are cleared and the configuration is sent
  again, then the links open on AIS. If CTRL[0] asks for VDE, the core
  then changes plan as in section 3 and the links first open on VDE. A
  WEIGHT_DATA write that reaches the core before the weight clear has
  ended waits for it and is kept (section 2.4).
- leaves the registers as they are. An APB access during rst_n completes
  normally and STATUS[5] reads 1. WEIGHT_DATA and DEBUG_ADDR writes
  complete with ``apb_pslverr`` high and change no register, so
  WEIGHT_ADDR does not step.
- clears the update cut flag. STATUS[6] reads 0 from then on until a plan
  change ends an update (section 2.6).

presetn alone, at any time:

- holds ``apb_pready`` low, returns every register to its reset value and
  clears IRQ_STATUS. An APB transfer in flight is lost.
- after it ends, the reset configuration is sent to the core. If the core
  was on VDE it changes plan to AIS as in section 3. Links stay open
  otherwise.
- leaves the update cut flag in the core as it is. STATUS[6] reads 0
  until the first status copy after presetn ends, and then the flag.

Both together act as rst_n followed by the configuration transfer. The
minimum length of each reset is 100 ns. The first APB access in the
cycle after presetn ends completes normally after one wait state.

5 Interrupt
===========

IRQ_STATUS bits are set when the status copy shows an update done, a
skipped snapshot, a finished plan change or a framing error, and are
cleared by writing 1. ``apb_irq`` is the OR of the IRQ_STATUS bits whose
IRQ_ENABLE bit is set. It is registered and follows IRQ_STATUS and
IRQ_ENABLE one pclk cycle later. STATUS[6] raises no interrupt.

An event less than 200 core cycles before rst_n may set no IRQ_STATUS
bit. An event that the first status copy after presetn ends already
shows sets no IRQ_STATUS bit.
