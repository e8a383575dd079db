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

The path comparison, the runs on the final netlist and the SRAM slew
table were still running and are recorded with run s17.

3 Run s17
=========

Run s17 is ``make signoff THREADS=8 CI_JOBS=10`` in a fresh clone of the
release commit of 1.6 with an empty build folder.
