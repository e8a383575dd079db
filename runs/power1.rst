.. ============================================================================
.. power1.rst : power analysis of the signed-off layout, run w1
.. ============================================================================

=========================
Power analysis, run w1
=========================

Run w1 reads the power group of partial sign-off run e7 (``signoff run
--only slack,clocks,electrical,power``), which ran on the layout built from
commit ae1d622, the same layout as that of release 1.1 (commit 67d4c12,
run s8, whose power figure is equal), and measures the
activity of every register bank and memory port in the sustained
workload. Nothing in the design was changed. The sign-off power run gave
195.5 mW for the workload at tt (1.80 V, 25 C) with clk_ais at 115.2 MHz.
Of that, 141.5 mW is the sum over the instances, and 54 mW is the
specification's 6 mW for each of the nine memories, which the limits add
to the memory view (``[power] macro_mw``).

The commands were:

.. code-block:: text

   make power-breakdown POWER_RUN=<sign-off output> POWER_NETLIST=build/illampu_bf/final/illampu_bf.v
   make power-savings BUILD=<own build folder> POWER_RUN=<sign-off output> \
        POWER_NETLIST=build/illampu_bf/final/illampu_bf.v SIM_THREADS=4

``scripts/power_breakdown.py`` reads the sign-off command's per-instance
table, checks that the classes add up to the instances' total and that the
block total and every class agree with the command's report within
0.01 mW, and traces the clock network of the final netlist.
``scripts/power_savings.py`` reads the same table and netlist and the log
of the workload run with enable counters bound into the units
(``tests/power``). Each script was seen to fail on a spoiled input: a
memory's power doubled (report mismatch), a short table row, a log without
its BENCH PASS line, and an annotated memory select changed.

1 Breakdown by class
====================

A cell is a memory when its name starts with sky130_sram. It is a
flip-flop when its kit name starts with df or sdf. It is a clock cell when
it is a clock gate (sdlclkp), when it is a clkbuf, clkinv or clkdlybuf cell
whose instance name is one that the clock tree stages give (clkbuf\_,
clknet\_, clock\_, clk_ais\_, clk_vde\_, scan_clk\_, apb_clock\_), or when
it is the merge cell of the plan multiplexer or the APB scan multiplexer.
Every other cell is counted as other, the 185,298 fill, decap and tap
cells among them. The table gives the classes.

================================  =======  =========  ======
Class                             Cells    Power      Share
================================  =======  =========  ======
Memories (memory view)            9        57.43 mW   40.6 %
Flip-flops                        21,819   47.32 mW   33.4 %
Clock tree buffers and gates      1,444    31.97 mW   22.6 %
Other cells                       272,051  4.81 mW    3.4 %
Instances                         295,323  141.54 mW
Memory arrays, 6 mW each          9        54.00 mW
Block                                      195.54 mW
================================  =======  =========  ======

The classes agree with the report's sequential (47.32 mW), clock
(31.97 mW), combinational (4.81 mW) and macro (111.43 mW) figures. Tracing
from the clock ports finds 1,448 clock cells: the 1,444 named above and
four antenna buffers on clock nets (4 uW), which the name rule counts as
other. Every memory instance draws 6.38 mW, almost all of it internal
power on its two clock pins.

2 Breakdown by unit
===================

The unit of a flip-flop is the first part of its instance name. The
combinational cells carry no unit name after synthesis, so they stand in
one row. The table gives the units.

=============  ======  ========  =========  =========
Unit           Flops   Flops     Memories   Total
=============  ======  ========  =========  =========
u_engine       10,521  14.01 mW  none       14.01 mW
u_egress       2,168   10.00 mW  none       10.00 mW
u_burst        1,609   7.53 mW   6.38 mW    13.91 mW
u_sequencer    2,586   6.33 mW   19.15 mW   25.47 mW
u_regs         1,449   4.79 mW   none       4.79 mW
u_ingress      516     2.32 mW   6.38 mW    8.70 mW
u_covariance   2,910   2.04 mW   25.52 mW   27.57 mW
u_control      42      0.23 mW   none       0.23 mW
u_clkrst       18      0.08 mW   none       0.08 mW
logic                                       4.81 mW
clock tree                                  31.97 mW
Total          21,819  47.32 mW  57.43 mW   141.54 mW
=============  ======  ========  =========  =========

Each of the three lanes holds 764 flip-flops (1.62 mW); the spine and pass
control hold 294 (1.46 mW). A flip-flop on the free-running core clock
draws 4.6 to 5.4 uW whatever it loads, so the 8,605 such flops draw
41.8 mW. The 7,777 flops under the engine's gate draw nothing in this
workload, because no engine update runs.

3 Clock gates and branches
==========================

The final netlist holds eight clock gates. Each was traced from its GCLK
net through buffers to flip-flop and memory clock pins, as the table
shows. The two leg gates of the plan multiplexer feed the merge cell, so
both drive the whole core tree, with the six functional gates below it.

=============================  =====  ========  =====  ========  =========
Gate                           Cells  Buffers   Flops  Flops     SRAM pins
=============================  =====  ========  =====  ========  =========
AIS leg and VDE leg (merged)   614    28.95 mW  8,605  41.76 mW  18
Engine datapath                423    0.00 mW   7,777  0.00 mW   0
Covariance datapath            184    0.61 mW   2,709  1.04 mW   0
Lane 0 datapath                62     0.43 mW   600    0.83 mW   0
Lane 1 datapath                39     0.31 mW   600    0.81 mW   0
Lane 2 datapath                41     0.32 mW   600    0.83 mW   0
Ingress input register         11     0.00 mW   34     0.00 mW   0
=============================  =====  ========  =====  ========  =========

The engine gate drives the basis store (5 x 1,024 flops), the complex MAC
(928), the grid, spectrum, divider and trig units. The covariance gate
drives the capture files (2,048) and the product and add pipeline. Each
lane gate drives the lane's two multipliers (480) and its accumulators and
gather register (120). The ingress gate drives the beat register (34).
The 880 flops of the APB domain hang on their own tree below the APB scan
multiplexer (58 cells, 1.22 mW), and 18 multiplexer and reset flops on
the leg clocks.

The core tree branches below the merge as the next table shows. Each row
counts its driver and the cells below it down to the next driver listed.

===========================  =====  ====  ========  =====  =========
Branch                       Cells  Leaf  Power     Flops  SRAM pins
===========================  =====  ====  ========  =====  =========
Merge and roots              33     0     0.31 mW   0      0
Fan 0                        75     58    3.49 mW   968    0
Fan 1                        141    119   7.39 mW   2,378  0
Fan 2                        233    189   10.89 mW  3,806  0
Fan 3                        41     32    2.10 mW   632    0
Fan 4                        62     49    2.93 mW   821    0
Fans 5 to 8 (memory taps)    18     0     0.97 mW   0      13
Fan 9 and both repeaters     8      0     0.53 mW   0      5
Fans 10, 11, 14 (to gates)   3      0     0.35 mW   0      0
Lane gate branches 10 to 13  140    101   1.06 mW   1,800  0
Ingress gate branch 14       11     6     0.00 mW   34     0
Engine gate branches 15-17   422    332   0.00 mW   7,777  0
Covariance branches 18, 19   184    138   0.61 mW   2,709  0
The eight gates, 3 buffers   11     0     0.04 mW   0      0
APB tree                     58     49    1.22 mW   880    0
Ports and leg flop buffers   8      0     0.10 mW   18     0
===========================  =====  ====  ========  =====  =========

The five ungated fan branches, with 447 leaf buffers, carry 26.8 mW of
the 32.0 mW in the tree.

4 Activity in the workload
==========================

The workload run of the testbench was simulated in Verilator with one
counter bound into each unit and memory wrapper. A counter counts, on the
bank's own clock, the cycles in which its load enable is high. A pipeline
that loads every cycle (the burst detector stages, the spine copies) is
counted by the valid that qualifies its data. A bank of entries (FIFO
entries, slots, prefetch words, capture words) is counted per entry, since
each entry would get its own gate. The counters are dumped every 64
cycles, so any window can be read. Two windows are given: the whole run
(0 to 608,333 ns), which is the activity the sign-off power run annotated,
and the sustained stream (501,517 to 608,333 ns, 24 snapshots), which the
testbench reports. The whole run is mostly the weight load over APB. Over
the whole run the memory selects agree with the annotated activity of the
sign-off run within 0.01 percentage points, for all 18 ports (the script
fails above 0.1).

The memory ports are selected as the table shows. Every port 0 access of
these memories is a write.

=========================  ==========  =============  ==========  =============
Memory                     Port 0 run  Port 0 stream  Port 1 run  Port 1 stream
=========================  ==========  =============  ==========  =============
Window                     1.10 %      6.12 %         17.49 %     99.59 %
Covariance 0, real, imag   0.73 %      0.00 %         0.00 %      0.00 %
Covariance 1, real, imag   7.31 %      37.45 %        5.85 %      33.28 %
Weight 0, 1, 2             1.46 %      0.00 %         20.34 %     99.98 %
Burst state                1.78 %      9.34 %         1.64 %      9.35 %
=========================  ==========  =============  ==========  =============

The register banks load as the next table shows (core clock unless
marked APB).

========================================  =====  =====  ==============  =============
Bank                                      Flops  Parts  Run             Stream
========================================  =====  =====  ==============  =============
Egress FIFO entries                       2,016  32     0.05 %          0.29 %
Egress output register                    64     1      1.66 %          9.43 %
Burst prefetch words                      192    6      0.27 %          1.56 %
Burst stages 1 to 3, energy, phase        746    1      1.64 %          9.36 %
Burst phase wait stages                   450    1      1.64 %          9.36 %
Burst descriptor fields and counter       93     1      0.01 %          0.07 %
Ingress slot table                        336    16     0.00 %          0.01 %
Spine head and group copies, window pipe  90     1      17.5 to 20.4 %  99.6 to 100 %
Lane sample copies and read addresses     129    1      52.6 to 61.0 %  100 %
Weight write path (spine and lanes)       215    1      2.9 to 4.4 %    0.00 %
Lane beam shift and bias                  135    1      0.00 %          0.00 %
Covariance capture files                  2,048  64     0.01 %          0.03 %
Engine update registers on core clock     2,389  1      0.00 %          0.00 %
Engine configuration copies               124    1      0.00 %          0.00 %
Engine weight writer and commands         183    1      33.5 %          0.00 %
Configuration copy, core side             185    1      0.01 %          0.00 %
Status word, core side                    256    1      9.40 %          9.41 %
Status copy (APB)                         256    1      21.7 %          21.7 %
APB register file (APB)                   211    1      5.21 %          0.00 %
========================================  =====  =====  ==============  =============

In the stream the beam path is busy all the time: the testbench sends
snapshots back to back, so the beam sequencer reads the window and the
weights in 99.6 % to 100 % of the cycles, and the existing lane gates are
open 99.8 % of the time. The covariance gate is open 37.7 % of the
stream and the engine gate never. The status handshake resends without
pause, which loads the core-side status word in 9.4 % of the cycles.

5 Savings from gating
=====================

The saving of a bank is its flops' power, less their leakage, plus its
share of the leaf clock buffers, times the share of its present clock
cycles in which it does not load, less 13 uW for each gate it needs (the
AIS leg gate's own power). A leaf buffer's power is shared out evenly over
the sinks it drives. A memory port saves half the instance's internal
power, 3.18 mW, plus its leaf share, times the share of cycles in which
it is not selected, since the memory view charges 13.8 pJ on every edge of
clk0 and of clk1 whatever csb0, csb1 and web0 do. The table ranks the
savings on the stream and gives them on the whole run as well.

====  ======================================  =====  =====  =====  ======  ======
Rank  Bank or port                            Own    Tree   Gates  Stream  Run
====  ======================================  =====  =====  =====  ======  ======
1     Engine update registers on core clock   12.17  5.73   1      17.89   17.89
2     Egress FIFO entries                     9.23   4.46   32     13.23   13.27
3     Covariance 0 real and imag, both ports  12.72  0.08   4      12.75   12.70
4     Weight 0, 1, 2, port 0                  9.54   0.06   3      9.57    9.42
5     Covariance 1 real and imag, both ports  12.72  0.08   4      8.22    11.92
6     Burst state, port 0 and port 1          6.36   0.04   2      5.78    6.27
7     Window port 0                           3.18   0.02   1      2.99    3.16
8     Burst phase wait stages                 2.07   0.95   1      2.73    2.96
9     Ingress slot table                      1.54   0.65   16     1.99    1.99
10    Burst phase pipeline                    1.51   0.66   1      1.95    2.12
11    Status word, core side                  1.17   0.61   1      1.60    1.60
12    Engine weight writer and commands       1.00   0.51   1      1.50    1.00
13    Configuration copy, core side           0.98   0.47   1      1.44    1.44
14    Burst stages 2 and 3                    1.02   0.48   2      1.33    1.45
15    Burst prefetch words                    0.88   0.44   6      1.23    1.24
16    Lane beam shift and bias                0.62   0.34   3      0.92    0.92
17    Lane weight writes                      0.57   0.36   3      0.89    0.85
18    Engine configuration copies             0.57   0.30   1      0.86    0.86
19    Command words, core side                0.55   0.26   2      0.79    0.78
20    APB register file                       0.49   0.24   1      0.71    0.67
21    Status copy, APB side                   0.60   0.30   1      0.70    0.70
====  ======================================  =====  =====  =====  ======  ======

All figures are in mW; the rows that group memory ports add the ports'
single rows of the script's table. Nineteen smaller banks save 0.10 to
0.63 mW each, 6.7 mW together. The window read port, the weight
read ports and the beam path registers save nothing in the stream, since
they are busy in every cycle of it. The positive savings add up to
95.8 mW on the stream and 112.2 mW on the whole run, out of 141.5 mW.

Over half of the total rests on two kinds of item. The engine registers on
the core clock (rank 1) are idle only because the workload never starts
an update. In the engine_clusters run of the same bench, with updates
enabled, the engine gate was open 57 % of 243,710 cycles, and the
specification allows an update up to 250,000 cycles, against 48,000
cycles for a bank of 64 snapshots in AIS. With updates enabled the saving
of rank 1 shrinks by the engine's duty. The memory ports (ranks 3 to 7,
39.3 mW) are savings in the memory view, which draws the same power on an
idle port as on a busy one. A real macro with its port deselected draws
less, so these figures are upper bounds, and they are estimates on a
typical-only abstract model. The 54 mW added for the memory arrays does
not change with gating.

6 Not measured
==============

No design change was made and no gate was tried, so every saving is an
estimate from the present layout's per-instance power. The following was
not measured.

* Gating a pipeline that has no load enable changes its contents in idle
  cycles. That is safe only where every reader qualifies the data with the
  valid used here, which was not checked.
* The enable multiplexers that a gate would replace, the new gates' enable
  timing, and any change of the tree by the tree builder were not
  estimated. The leaf share assumes that a gated bank gets its own leaf
  buffers. Trunk and fan buffers are taken to stay.
* The power run covers the whole 608 us run, of which the stream is the
  last 107 us. Clock pin and memory power do not depend on that, but data
  switching and the APB domain's figures do.
* The stream sends snapshots back to back, which keeps the beam path busy
  in every cycle. At the AIS spacing of 750 cycles per snapshot it would
  be busy 512 / 750 = 68 % of the time, and the window, weight and lane
  banks would then save up to a third of their power. No bench run at that
  spacing was measured for power.
* The VDE plan, the ss and ff corners and glitch power were not analysed.
* 372 control flops (1.94 mW) are in no bank.
