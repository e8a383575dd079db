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

- while rst_n is low, and after it until the memories are cleared and the
  configuration has arrived (at most 700 cycles);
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
never a mix of two writes to one register. Units sample their
configuration at their own points (the burst detector per beam, the
engine at the start of an update, the covariance unit at the start of
each snapshot), so which beam or snapshot first sees a new value is free
within the 200 cycles. A write of CTRL[0] starts a plan change once it
reaches the core (section 3).

2.3 Status against the core
---------------------------

Read-only registers are copies of core state that lag it by up to 200
core cycles. A set of cluster directions, their count and UPDATES always
come from one update.

2.4 Weight writes against lane reads
------------------------------------

A WEIGHT_DATA write holds ``apb_pready`` low until the word is in its
weight memory, then increments WEIGHT_ADDR[4:0]. The engine's own writes
and WEIGHT_DATA writes are carried out one after the other, in the order
the engine receives them. A weight write, from either source, is never
mixed into a beam: every beam of a pass uses the weights of a cell either
all from before or all from after a write burst of that cell. Which
snapshot first uses new weights is free.

2.5 Bank swap against engine reads
----------------------------------

An engine update reads only the frozen bank, which does not change while
the update runs. DEBUG_ADDR reads the frozen bank at the moment the read
is carried out. With CTRL[2] clear the banks swap whenever the
accumulating bank is full, so two debug reads may see different banks;
STATUS[4] gives the frozen bank.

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
some new weights, as the specification's section 6.3 gives. A CTRL[0]
write during a plan change is acted on when the change ends.

4 Resets against traffic
========================

rst_n alone, at any time:

- clears the core at once. ``dmd_valid`` falls, and the word that was
  offered is lost. ``chn_ready`` falls.
- after it ends, the memories are cleared and the configuration is sent
  again, then the links open on AIS. An APB access during rst_n completes
  normally; registers keep their values; STATUS[5] reads 1; WEIGHT_DATA
  and DEBUG_ADDR writes complete with ``apb_pslverr`` high.

presetn alone, at any time:

- holds ``apb_pready`` low, returns every register to its reset value and
  clears IRQ_STATUS. An APB transfer in flight is lost.
- after it ends, the reset configuration is sent to the core. If the core
  was on VDE it changes plan to AIS as in section 3. Links stay open
  otherwise.

Both together act as rst_n followed by the configuration transfer. The
minimum length of each reset is 100 ns. The first APB access in the
cycle after presetn ends completes normally.

5 Interrupt
===========

``apb_irq`` is high while any bit of IRQ_STATUS is set whose bit in
IRQ_ENABLE is set. IRQ_STATUS bits are set when the status copy shows an
update done, a skipped snapshot, a finished plan change or a framing
error, and are cleared by writing 1.
