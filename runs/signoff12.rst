.. ============================================================================
.. signoff12.rst : layouts of release 1.6 and sign-off runs s16 and s17
.. ============================================================================

======================================================
Layouts of release 1.6 and sign-off runs s16 and s17
======================================================

Release 1.6 mends eight defects of the RTL of release 1.5 (commit
e0e344f) and lays the base layers out again from the mended RTL, with
every SRAM input held to 0.5 ns of slew. The runs below took the flow
from that RTL to sign-off on a machine of the same kind as before, with
the tool versions of ``tools/README.rst`` and eight threads for every
layout stage.

1 Layout runs
=============

Each layout run is ``make gds THREADS=8`` in the build folder of the
working tree, at the commit given.

==========  ==========================  ====================================================================
Run         Commit                      Result
==========  ==========================  ====================================================================
l0          50984f2, RTL of 1.5        trial of the flow on this machine, every stage from the RTL: global
                                        routing overflowed on one gcell edge (capacity 2, usage 3) at a
                                        border of the power grid's regions, and again (capacity 18, usage
                                        19) beside a macro channel once the SRAM address pins were held to
                                        0.5 ns; routed without timing weights, both placements gave no
                                        overflow
l1          373a496                     mended RTL, global routing without timing weights: -2.331 ns at ss
                                        before repair and -0.501 ns after two repairs at global route, so
                                        the stage stopped; with timing weights the same placement read
                                        -1.021 ns before repair and no overflow
l2          7fac045                     timing weights kept, no overflow, +0.118 ns after repair at global
                                        route, 0 router violations, ECO stage +0.068 / +0.287 ns setup and
                                        hold at ss (flow extraction); partial sign-off k20 (sdc, slack,
                                        electrical, clocks): setup +0.275 ns, hold +0.109 ns, electrical
                                        failed on 103 scan-enable pins at 2.373 ns (a buf_8 driving 102
                                        SCE pins over 2.8 mm), and the SRAM data inputs read up to
                                        1.224 ns (193 pins over 0.5 ns), which the timer held to no limit
l3          668f78d                     scan-enable nets repaired in the ECO stage, every SRAM input held to
                                        0.5 ns, no bypass while a weight request waits: +0.321 ns at global
                                        route, 0 router violations, ECO stage +0.056 / +0.464 ns; tap
                                        latencies 3.991 to 4.402 ns at ss; partial sign-off k21: electrical
                                        28 of 28, slack 72 of 72, clocks 21 of 21, sdc 32 of 32, setup
                                        +0.218 ns, hold +0.112 ns
==========  ==========================  ====================================================================

2 Run s16
=========

Run s16 is ``make signoff THREADS=8 CI_JOBS=10`` in the working tree at
commit 7a71bc5, on the layout of l3. The sign-off command gave SIGNOFF
FAIL with 28 groups passed and one failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2457 s
         fail rule/m3.7: 1 of 'm3.7 : min. m3 holes area : 0.2um²' at (794.73, 723.89) in illampu_bf
   figures: synth_cells=98393 wire_length_um=6.1868e+06 power_mw=145.33 period_ns=8.68
            setup_slack_ns=0.21755 hold_slack_ns=0.11184
   SIGNOFF FAIL illampu_bf (not signed off): 28 passed; failed: drc

The marker is a hole of 0.0945 um2 in the met3 wiring of net
``_046119_``, which the router drew as a loop from a via up, across and
down again and closed with a patch beside the covariance memory at
(795.8, 722.8). The router checks no hole area. The final stage now lists
every hole in the routed metal under the kit's minimum areas (m1.7 to
m5.7) with ``scripts/metal_holes.py`` and fills each with a patch of its
net (commit b9d0cda); on this layout it found and filled the one
hole, and a second reading of the patched DEF found none.

The project's own checks of s16 ran after the fill, on the patched final
layout. Those that had ended when the release commit was made all
passed:

- the floorplan check (open-region density 0.546, 21,877 scan flops,
  1,343 spare cells) and its fault cases, the route check (0 router
  markers, no antenna, every net routed, setup +0.056 ns and hold
  +0.464 ns at ss by the flow's extraction) and its fault cases;
- scan shift through all 16 chains (1,367 to 1,368 flops each) and its
  fault run, the scan-enable trace and its fault cases, ``make equiv``,
  ``equiv-place`` and ``equiv-final`` (EQUIVALENT, exit 0), and the
  netlist-name fault cases;
- the mode-switch test on the RTL (16 of 16 seeds: resume 687 to 740
  cycles, and 1,412 to 1,451 for a switch back while settling, 155,195
  beam samples and 11,697 burst descriptors equal to the model's,
  shortest clk_core phase 4.340 ns), the four-state reset and the
  simulation fault cases;
- the update cut, weight grant and configuration sampling benches on the
  RTL, and their runs on the earlier RTL, which failed as they must;
- the clock reports in both plans at ss, tt and ff: insertion 4.411 ns
  (ais) and 4.384 ns (vde) at ss, 2.428 and 1.620 ns at tt and ff, skew
  0.465, 0.266 and 0.196 ns;
- the hand-off views, their comparison with the netlist (VIEWS COMPARE
  PASS, every port group within 15 ps, and its fault cases) and their
  read-back with its fault cases.

The rest passed after the release commit was made:

- the path comparison of the hand-off constraints and parasitics with
  sign-off, within 5.5 ps in every mode at ss and ff;
- the mode-switch test on the final netlist (16 of 16 seeds, the figures
  of the RTL run), the four-state reset on the final netlist, and the
  three extra benches on the synthesized and final netlists;
- the SRAM slew table, below, read with s16's parasitics, which were
  extracted before the fill, on the filled DEF.

make ended with exit 1, for the sign-off command's verdict alone.

The table gives the worst input slew of each memory bus at ss, the same
in ais, vde and shift, against the 0.5 ns that every input is held to.
The mask pins are tied.

======  ==========  =============  ==================================================
Bus     Worst (ns)  Over 0.5 ns    At
======  ==========  =============  ==================================================
addr0   0.3733      0              u_covariance.g_bank[0].u_imaginary.u_macro/addr0[8]
addr1   0.3635      0              u_covariance.g_bank[0].u_real.u_macro/addr1[4]
din0    0.4076      0              u_covariance.g_bank[0].u_real.u_macro/din0[0]
csb0    0.3673      0              u_covariance.g_bank[1].u_imaginary.u_macro/csb0
web0    0.3673      0              u_covariance.g_bank[1].u_imaginary.u_macro/web0
csb1    0.2670      0              u_covariance.g_bank[1].u_real.u_macro/csb1
clk0    0.1626      0              u_covariance.g_bank[1].u_imaginary.u_macro/clk0
clk1    0.1225      0              u_covariance.g_bank[0].u_imaginary.u_macro/clk1
wmask0  0.0009      0              u_covariance.g_bank[0].u_imaginary.u_macro/wmask0[2]
======  ==========  =============  ==================================================

On the layout of l2, before every input was held, the same reading gave
0.366 ns at the address pins, 1.224 ns at din0 (193 pins over 0.5 ns)
and 1.072 ns at csb0 and web0.

3 Run s17
=========

Run s17 is ``make signoff THREADS=8 CI_JOBS=10`` in a fresh clone of the
release commit of 1.6 (3774418) with an empty build folder. It built
every stage from the RTL, filled the one met3 hole in the final stage,
and wrote a final DEF equal to that of s16 after the fill, byte for byte
(SHA-256 9476adf16766...). The sign-off command gave SIGNOFF PASS:

.. code-block:: text

   PASS  lock, design, size, structure, equiv, bench, coverage, crossings,
         placement, grid, antenna, macros, power, parasitics, electrical,
         slack, corners, gatesim, ir, constrained, clocks, sdc, exceptions,
         routing, mutants, lvs, rtl, drc, goals
   N/A   frozen, rebuilt, levels, faults, record
   figures: synth_cells=98393 cell_area_um2=1.2494e+06 wire_length_um=6.1868e+06
            power_mw=145.33 setup_slack_ns=0.21755 hold_slack_ns=0.11184
   SIGNOFF PASS illampu_bf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds its figures. The table gives the main ones
beside those of run s15, release 1.5.

==================================  ==============================  ==============================
Figure                              s15, release 1.5                s17, release 1.6
==================================  ==============================  ==============================
Power, workload at tt               144.70 mW                       145.33 mW
Setup, ais / vde / shift at ss      +0.249 / +1.286 / +5.635 ns     +0.218 / +0.712 / +6.166 ns
Setup, ais / vde / shift at ff      +2.772 / +3.227 / +7.698 ns     +2.549 / +3.004 / +7.732 ns
Hold, every mode, ss / tt / ff      +0.446 / +0.196 / +0.101 ns     +0.418 / +0.190 / +0.112 ns
clk_core insertion, ss, ais / vde   4.269 / 4.245 ns                4.411 / 4.384 ns
clk_core skew, ss / tt / ff         0.419 / 0.293 / 0.222 ns        0.465 / 0.266 / 0.196 ns
Synthesized cells                   97,655                          98,393
Placed cells (sign-off's count)     110,996 in the final netlist    111,992
Wire length                         6.087 m                         6.187 m
Coverage, lines / branches          98.7 / 97.1 %                   98.4 / 96.9 %
Mutants, general / control          100 / 95 %                      100 / 100 %
IR drop, worst rail                 0.44 %                          0.43 %
LVS, deck DRC, router markers       clean, clean, 0                 clean, clean, 0
==================================  ==============================  ==============================

The worst setup path runs from ``u_covariance.operand_b[20]`` to
``u_covariance.u_product_im.total0[8]``. The rtl group rests 258 of
66,327 compare points on random cycles; ``make equiv-final`` proves the
final netlist equal to the RTL. Coverage and mutants count the three
extra benches; the design's own bench alone reaches 98.2 % of lines,
96.7 % of branches and 96.7 % of general mutants.

The project's own checks ran after the command, and every one passed;
make ended with exit 0 after 151 minutes. Their figures equal those of
s16 on the filled layout (section 2): the floorplan and route checks with
their fault cases, scan shift through all 16 chains and its fault run, the
scan-enable trace, ``make equiv``, ``equiv-place`` and ``equiv-final``
(EQUIVALENT, exit 0), the netlist-name fault cases, the mode-switch test
on the RTL and the final netlist (16 of 16 seeds each, resume 687 to 740
and 1,412 to 1,451 cycles, 155,195 samples and 11,697 descriptors equal
to the model's), the four-state reset on both, the simulation fault
cases, the update cut, weight grant and configuration sampling benches on
the RTL, the synthesized and the final netlists and their runs on the
earlier RTL, which failed as they must, the clock reports (insertion
4.411 / 4.384 ns at ss, skew 0.465 / 0.266 / 0.196 ns), the hand-off
views with their comparison (every port group within 15 ps) and
read-back and their fault cases, the path comparison (within 5.5 ps in
every mode at ss and ff) and the SRAM slew table, now with s17's own
parasitics of the filled layout, which gave the figures of section 2.

4 CI
====

``.ci/run`` in a fresh clone with an empty HOME passed 25 of 25 steps on
commit 3774418 in 32 minutes, and on b9d0cda, which differs from it only
in records and documents, in 26 minutes.
