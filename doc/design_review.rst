.. ============================================================================
.. design_review.rst : review findings against the plan and their cover
.. ============================================================================

=====================
Design review results
=====================

1 Findings
==========

The plan was checked against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it. Runs are named as
the testbench's plusargs name them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - One full-scale product part reaches 2^31, so a VDE bank of 391
       snapshots at -18 dBFS overflows 32 bits and real and imaginary
       parts saturate at different times.
     - serious
     - Each product part is shifted right by COV_SHIFT before a
       saturating add, with COV_SHIFT >= ceil(log2 N) + 1 (section 3.5).
     - bench run ``test=engine_fullscale``: debug reads against the model
   * - 2
     - A swap every 64 snapshots lands inside a 250,000-cycle update, the
       frozen bank is overwritten and port 1 is shared.
     - serious
     - An update starts at a swap and holds the frozen bank; the swap
       waits for its release (section 6.2).
     - bench run ``test=engine_swap``
   * - 3
     - Weight memories hold unknown values after rst_n, so beams and
       dmd_valid go unknown and false bursts open.
     - serious
     - All weights are cleared after rst_n, and a cell opens bursts only
       once its weights are valid (sections 5.3, 6.4, 9).
     - four-state reset simulation; bench run ``test=reset``
   * - 4
     - The select went straight from the APB to the clock multiplexer
       with the links open, so partner edges in the gap duplicate words
       and lose beats.
     - serious
     - The core closes both links before it releases the select, and
       reopens them a stated number of cycles later (section 8.2).
     - bench run ``test=plan_change``; mode-switch test on RTL and netlist
   * - 5
     - A cluster midway between two cell centers gives two equal maxima,
       and the second Gram-Schmidt residual is zero.
     - serious
     - Tie rule toward the lower cell index, merging of correlated
       directions and a residual-norm floor (section 6.3).
     - bench run ``test=engine_cases``
   * - 6
     - Four macro rows with halos leave too little height for the
       channels; the units need 7.5 mm2 in that picture.
     - serious
     - Lane channel of 300 um, east column of about 400 um, and the slot
       east of the keep-out, each sized from Liberty area (section 10).
     - first placement run, with the density of each region
   * - 7
     - Read ports of WIN, COV2 and COV3 face the keep-out or the die edge
       with no routing room.
     - serious
     - A 30 um pin-access strip on every long edge that faces no channel.
     - floorplan check in CI; global routing with no overflow
   * - 8
     - With one capture file, VDE beats every 20 cycles skip every second
       snapshot.
     - moderate
     - Two capture files used in turn (section 6.1).
     - bench run ``test=vde_gaps``: SKIPS stays 0
   * - 9
     - The latency budget put the weight read after the sample, leaving
       no margin on 44 cycles.
     - moderate
     - The weight address runs two cycles ahead of its sample; the
       egress FIFO is fall-through (sections 5.2, 5.4).
     - bench figure ``first_beam_cycles``, held by a locked goal
   * - 10
     - Every clk_ais phase is 4.34 ns, so rise and fall skew of the
       multiplexer cells puts every timed low phase near 3.9 ns.
     - moderate
     - The pulse criterion is judged at the multiplexer output in
       zero-delay simulation; the legs use matched cells; half-cycle
       paths are budgeted on the timed low phase.
     - mode-switch test; pulse-width slack of sign-off
   * - 11
     - A reset of one domain leaves the APB and core copies of the
       configuration apart.
     - moderate
     - Every configuration and status word is sent again when either
       reset ends (section 9).
     - bench run ``test=reset``: read-back and behaviour after each reset
   * - 12
     - At LANES = 9 the ninth weight memory has no slot.
     - moderate
     - LANES is set from the first placed count; a ninth memory takes the
       slot east of the keep-out.
     - first placement run at the chosen LANES
   * - 13
     - The partners cannot tell when to change clocks, and the links
       reopened after a fixed count whether or not they had.
     - serious
     - ``chn_plan`` and ``dmd_plan`` show the requested plan once the
       links are closed; the core waits for both acknowledges before it
       changes its clock (section 8.2).
     - bench run ``test=plan_change`` with partners that change late
   * - 14
     - A bank kept accumulating until the engine released the other one,
       up to 390 snapshots against a shift chosen for 64.
     - serious
     - The bank takes exactly COV_COUNT snapshots, then waits for the
       swap (section 6.2).
     - bench run ``test=engine_swap``
   * - 15
     - After a plan change the burst states had to settle again, so beam
       output resumed only after about 24,000 cycles.
     - serious
     - Every state is loaded with NOISE_INIT of the new plan and taken as
       settled (sections 5.3, 8.2).
     - bench figure ``resume_cycles``
   * - 16
     - "Up to four local maxima" allowed an engine to keep four
       sidelobes ahead of the true peak.
     - serious
     - The four maxima with the greatest P are kept, ties going to the
       lower cell index (section 6.3).
     - bench run ``test=engine_cases``: one strong source at a high cell
       index
   * - 17
     - The gaps between macros carry fewer vertical tracks than the
       signals that must cross weight row 2.
     - serious
     - Outline of 3,240 x 2,160 um with a routing gap beside W4, and one
       shared write bus for row 2 from the east column (section 10).
     - global routing with no overflow
   * - 18
     - The leg enable flops run on the raw leg clock and the control
       unit's status synchronizers at the leaves of the tree. In its own
       plan a falling enable reaches the synchronizer about one insertion
       delay (up to 4.5 ns) ahead of the edge that launched it, a hold
       failure inside one clock.
     - moderate
     - The path is bounded to one core period with no hold check. An
       enable rises only with the core clock stopped and falls only on its
       own leg's last edge, and no other core edge comes within one
       clk_ais period of the change (section 8.5, proof 1).
     - mode-switch test on RTL and the final netlist: assertions
       enable_rises_while_stopped, enable_quiet_before and
       enable_quiet_after; must-fail runs ``mode_switch_enable_quiet``,
       ``mode_switch_plain_gate`` and ``mode_switch_open_gate``
   * - 19
     - In shift mode every register path into a D pin is timed on
       scan_clk, also between the APB and core trees, where the path is
       asynchronous in the functional modes and has no hold fix. Dropping
       that hold check is safe only if every SCE pin equals scan_en. One
       SCE pin fed from other logic would let its flop take D through a
       hold failure.
     - moderate
     - Hold into the D pins is not checked in shift mode, and the final
       netlist is checked to take every SCE pin from scan_en through
       buffers and inverter pairs (section 8.5, proof 2).
     - ``make check-scan-enable`` on the final netlist;
       ``make check-scan-enable-fault`` with one SCE pin moved onto logic
       and onto an inverted scan_en
