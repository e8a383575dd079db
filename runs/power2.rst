.. ============================================================================
.. power2.rst : clock gating of memory ports and register banks
.. ============================================================================

=====================================================
Clock gating of memory ports and register banks
=====================================================

Release 1.1 draws 195.5 mW on the sustained workload, and release 1.2 must
draw at most 166 mW with every other target held. Power analysis w1
ranked the savings. Two changes were laid out at full size, each from the
sources of release 1.1 in a clone of its own, and measured with the
sign-off command's power, slack, clocks and electrical groups on the
final layout. Attempt 1 gates the memory ports and alone brings the block
to 141.4 mW. It is kept for release 1.2. Attempt 2 gates the engine's
update registers and the egress FIFO. It saves 29.8 mW by itself but
breaks the insertion limit, so it is not in release 1.2.

1 Attempt 1: memory port gates
==============================

1.1 Change
----------

The memory wrapper gives each port its own test-enabled clock gate. Port 1
is clocked only on the edges at which it reads. Port 0 is clocked on the
edges at which it is selected and on the edge after each access, at which
the macro samples itself deselected. Without that edge the macro keeps its
select and write registers while its clock stops, and a port 1 read of the
word last written then collides with a write that ended long before: a
copy gated on the select alone failed the workload run with 117 errors.
The register that asks for the extra edge runs on the gated clock, which
stops only while that register holds 0, so it loads what it would on the
free clock. scan_en opens every gate in shift mode.

In the clock plan each port gate stands beside its macro's clock pin and
is a tap of the tree in place of a tap buffer, three to a branch, so a
memory clock passes as many stages as before. The tap buffers fell from
54 to 38 and the gates rose from 8 to 26. The ECO stage moves the register
on each port clock beside its gate, and splits a tie-low net whose loads
saw a slow edge after placement moved.

1.2 Layouts
-----------

Six layouts were built. The table lists what each tried.

======  =================================================  ==============================================
Layout  Change                                             Outcome
======  =================================================  ==============================================
1       deselect register on the free clock                insertion 4.867 ns, setup -0.050 ns, clock
                                                           slew 3.0 ns at one register
2       deselect register on the port clock                141.44 mW; a tie net at 1.516 ns on 18 pins;
                                                           clock slew 265 ps at the deselect register
3       layout 2 and a buf_16 behind the tie cell          tie net slew 3.18 ns, dropped
4, 5    register moved at placement or at the clock tree   latest tap 4.68 and 4.73 ns, stopped
6       layout 2 and the two ECO moves                     power, electrical, slack and clocks pass
======  =================================================  ==============================================

1.3 Before and after
--------------------

The table compares release 1.1 with layout 6 (partial run e6). Power is
the sign-off command's, at tt with the workload's activity, and the clock
figures come from the clock report.

=====================================  ======================  ======================
Figure                                 Release 1.1             Attempt 1 (e6)
=====================================  ======================  ======================
Power                                  195.54 mW               **141.44 mW**
Memory view                            57.43 mW                3.93 mW
Flip-flops                             47.32 mW                47.32 mW
Clock tree buffers and gates           31.97 mW                31.59 mW
Other cells                            4.81 mW                 4.60 mW
Memory arrays (6 mW each)              54.00 mW                54.00 mW
Clock cells                            1,444                   1,570
Insertion / skew, ais, ss              4.392 / 0.457 ns        4.441 / 0.523 ns
Insertion / skew, ais, tt              2.393 / 0.270 ns        2.401 / 0.270 ns
Insertion / skew, ais, ff              1.575 / 0.178 ns        1.581 / 0.210 ns
Insertion / skew, vde, ss              4.368 / 0.457 ns        4.430 / 0.523 ns
Insertion, vde, tt / ff                2.385 / 1.571 ns        2.400 / 1.581 ns
Setup at ss, ais / vde / shift         +0.108 / +0.565 /       +0.177 / +0.633 /
                                       +5.417 ns               +5.781 ns
Setup at ff, ais / vde / shift         +2.529 / +2.985 /       +2.505 / +2.960 /
                                       +7.649 ns               +7.720 ns
Hold, ais and vde, ss / tt / ff        +0.474 / +0.239 /       +0.509 / +0.240 /
                                       +0.132 ns               +0.137 ns
Hold, shift, ss / tt / ff              +0.214 / +0.103 /       +0.453 / +0.179 /
                                       +0.044 ns               +0.053 ns
Memory read path, setup at ss          +1.336 ns (ais)         +1.188 ns (ais)
Memory input hold, ss / ff             +0.651 / +0.193 ns      +0.598 / +0.232 ns
Port gate enables, ais                 none                    setup +2.195 ns at ss,
                                                               hold +0.370 ns at ff
=====================================  ======================  ======================

The next table gives the power by unit, flip-flops and memory view
together, from the sign-off command's per-instance power of runs s8 and
s9 (``make power-breakdown``). The clock tree, the memory arrays and the
cells without a unit name are given as in the class table.

============  ==============  ==============
Unit          Release 1.1     Release 1.2
============  ==============  ==============
u_covariance  27.57 mW        3.00 mW
u_sequencer   25.47 mW        8.54 mW
u_engine      14.01 mW        14.00 mW
u_burst       13.91 mW        7.67 mW
u_egress      10.00 mW        10.01 mW
u_ingress     8.70 mW         2.94 mW
u_regs        4.79 mW         4.79 mW
u_control     0.23 mW         0.23 mW
u_clkrst      0.08 mW         0.08 mW
============  ==============  ==============

Memory power falls from 57.4 to 3.9 mW because the memory view charges
its energy on every clock edge, selected or not. The memory paths are
estimates on the typical-only view, and the power of a real macro whose
clock stops is not modelled. The read path loses 0.15 ns, since the memory
clock now passes a gate in place of a buffer, and keeps more than 1.1 ns.
Insertion at ss keeps 0.059 ns to the 4.5 ns limit, against 0.108 ns in
release 1.1.

The locked testbench passed on the changed RTL (18 runs), with lines
98.7 %, branches 97.0 % and mutants 100 % (30 of 30) and 100 % in control
(20 of 20), and so did the four-state reset, the mode-switch test on five
seeds, the scan shift through 16 chains (21,810 flops) and the
equivalence of the final netlist. Whole sign-off run s9 on the integrated
sources (commit 5224629) confirmed the layout and its figures: SIGNOFF
PASS with 141.4 mW against the goal of 166 mW, and every project check
passing.

2 Attempt 2: register bank gates
================================

2.1 Change
----------

The engine's update registers on the free clock (about 2,145 flops) moved
behind a new gate, opened while the update sequencer is busy, at a bank
swap with the engine enabled, and for five cycles after the sequencer
returns to idle, which its issue pipeline needs. The engine's existing
datapath gate could not serve, because its enable is registered and is
closed in the cycle in which an update starts. The egress FIFO entries
were gated in four groups of eight entries (504 flops each), each gate
opened when an entry of its group is written. 239 engine flops that load
every cycle from the read port or the configuration copies stay on the
free clock.

2.2 Results
-----------

The table compares the three layouts with release 1.1.

=================================  ==============  ================  ==============  ==============
Figure                             Release 1.1     One gate per      Groups of 8     Groups of 16
                                                   FIFO entry
=================================  ==============  ================  ==============  ==============
Power                              195.54 mW       172.65 mW         165.76 mW       not measured
Flip-flops / clock tree            47.32 /         not split         27.15 /
                                   31.97 mW                          22.56 mW
Insertion, ais, ss                 4.392 ns        5.114 ns          **4.526 ns**    4.922 ns
Skew, ais, ss                      0.457 ns        0.603 ns          0.532 ns
Electrical group                   pass            slew 3.256 ns     pass
Hold, shift, ff                    +0.044 ns                         +0.002 ns
=================================  ==============  ================  ==============  ==============

Every group of eight entries and the engine gate takes a fan branch of
its own from the root, so the trunk grows and the latest tap arrives
later. With groups of eight the insertion delay at ss is 4.526 ns in ais
and 4.508 ns in vde, over the 4.5 ns limit, while the sign-off clocks group
passes. The attempt is therefore not taken into release 1.2. It would
need the register gates planned into the tree in place of fan buffers,
which was not done.

The testbench passed on its RTL with 29 of 30 mutants caught. The
survivor is in the sequencer and not in changed code. No run flushes the
engine in the middle of an update, so the terms of the new enable that
keep the gate open after the sequencer stops are never needed by the
testbench, and a mutant on them would survive. A mutant that holds one
FIFO entry's first-write select at 0 survived in the one-gate-per-entry
version, because no run writes a descriptor into that entry.

3 Clock tree transition
=======================

No transition target was set for the clock tree in this release. The
trunk's fan buffers still drive 600 to 740 fF at 0.9 to 1.1 ns of slew at
ss, within the library's 1.5 ns, and the leaves see 0.11 to 0.15 ns. A
target derived from the short-circuit power of the sinks would first
bind the leaves, which already switch fast, and lowering the trunk's slew
would add stages to a tree that keeps 0.059 ns of insertion margin. The
derivation and a tree built to it were not attempted.

4 Not run
=========

The power figures are at tt with the activity of the whole testbench run.
The VDE plan, the ss and ff corners of power and glitch power were not
analysed. No attempt was made on the burst state and the smaller banks of
power analysis w1.
