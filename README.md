# Illampu-BF

Illampu-BF is the multibeam receive beamformer of a satellite AIS and VDE
receiver. It takes snapshots of a 4 x 8 element VHF array from the
channelizer, forms 16 x LANES beams per channel (48 at LANES = 3), steers
nulls toward ship clusters outside each beam's footprint cell, detects
bursts by energy rise and differential-phase Doppler, and sends burst
descriptors and samples to the demodulators. It is one flat block on
sky130hd (sky130_fd_sc_hd cells, nine sky130_sram_2kbyte_1rw1r_32x512_8
memories) for 115.2 MHz at ss, 1.60 V, 100 C.

![Routed layout, run s8 (commit 67d4c12)](runs/illampu_bf_route.png)

The design is **signed off** as release 1.1 at commit 67d4c12: whole
sign-off run s8, `make signoff` from a clean checkout of that commit with
an empty build folder, rebuilt every stage to GDS and ended in SIGNOFF
PASS, and every project check of the run passed (`runs/signoff7.rst`).
`signoff/pending` was empty at that commit. Its layout sources are those of 940bc1c,
which run s7 signed off, and the layout and its figures are the same.

## Releases

Each release is named by its commit. The signing run is a whole `make
signoff` from a clean checkout of that commit.

| Release | Commit | Signing run | State |
|---|---|---|---|
| 1.0 | fb9107d | none (partial runs s4 and s5) | not signed off; open: clock slew at three SRAM taps (1.556 ns against 1.5 ns) and six ct.1_b contact markers, both closed in 1.1 |
| 1.1 | 67d4c12 | s8 | signed off; hand-off views read back from its layout (run v2), widened mode-switch test |

The design of 1.1 (RTL, constraints, flow and limits) differs from that of
940bc1c, signed off by s7, only in the scripts that write and check the
hand-off views.

Commits after 1.1 work toward release 1.2, which must bring the power on
the sustained workload from 195.5 mW to at most 166 mW with every other
target of 1.1 held. The sign-off configuration holds that goal, and
`signoff/pending` lists it with its figure until it is met. The power
analysis of the 1.1 layout is `runs/power1.rst`. Release 1.1 builds from a
checkout of its commit.

## Targets and results

Each figure names the run that produced it. The runs are listed in
`runs/runs.rst`, s8 is recorded in `runs/signoff7.rst` and s7 in
`runs/signoff6.rst`. The clock report is `scripts/clock_report.tcl` on
the final layout, with wires extracted as sign-off extracts them.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, ais / vde / shift, ss | >= 0 ns | +0.108 / +0.565 / +5.417 ns | s8 | met |
| Hold, every mode, ss / tt / ff | >= 0 ns | +0.214 / +0.103 / +0.044 ns | s8 | met |
| Sustained cycles per snapshot | <= 512 | 512 | s8 bench | met |
| First beat to first beam sample | <= 44 cycles | 43 | s8 bench | met |
| Beam resume after a plan change | <= 4,000 cycles | 756 (bench); 687 to 740, and 1,412 to 1,451 for a switch back while settling (mode-switch test, five seeds of twelve switches) | s8 bench and mode switch, RTL and final netlist | met |
| Beams after resume equal the model's | every sample | 30,304 of 30,304 | s8 mode switch, RTL and final netlist | met |
| Shortest clk_core phase in a plan change | >= 4.34 ns | 4.340 ns | s8 mode switch, RTL and final netlist | met |
| clk_core skew, ss / tt / ff | <= 0.6 ns | 0.457 / 0.270 / 0.178 ns | clock report, s8 | met |
| clk_core insertion, ss (derated latest) | <= 4.5 ns | 4.392 ns (ais), 4.368 ns (vde) | clock report, s8 | met |
| clk_core insertion, tt / ff | <= 4.5 ns | 2.393 / 1.575 ns | clock report, s8 | met |
| Static IR drop per rail | <= 2 % | 0.70 % (VPWR), 0.48 % (VGND) | s8 | met |
| Power, sustained workload | none | 195.5 mW | s8 | recorded |
| Slew, capacitance, fanout | library and SDC limits | every limit met (28 of 28 items) | s8 | met |
| Router DRC, deck DRC, LVS | clean | 0, clean, clean | s8 | met |
| Mutants, general / control | 85 % / 70 % | 100 % / 100 % | s8 | met |
| Coverage, lines / branches | 90 % | 98.7 % / 97.0 % | s8 | met |
| Scan shift, 16 chains | every bit through | pass | s8 | met |
| Equivalence of the synthesized, placed and final netlists | proved | equivalent | s8 | met |
| Outline | 3:2, <= 7 mm2 | 2,798.88 x 1,865.92 um, 5,222,486 um2 | s8 | met |
| Starting utilization (open regions) | 55 % | 54.4 % | floorplan of 7698ed0 | met |
| Placed cells | about 90,000 | 110,016 at LANES = 3 | s8 | 22 % over |
| Timing models against the final netlist, functional port groups | within 20 ps | within 11 ps, ais and vde at ss and ff | v2 in s8 | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 passed) | s8 | met |

## What is signed off and what is open

Signed off, by run s8 on commit 67d4c12: every group of the sign-off
command that applies to the block, and the project's own checks listed
under Building and testing, the hand-off read-back and the comparison of
the timing models with the netlist included. Nothing stood in
`signoff/pending` at that commit. Open now: the power goal of release 1.2,
listed in `signoff/pending` with its figure.

Limits of what that covers, as the sign-off command itself notes them:
the SRAM macros have typical timing views only, so paths through them are
estimates, and they are black boxes to LVS and DRC; equivalence is proved
with scan_en and scan_mode low; the deck's density rules are not checked;
power leaves glitches out. CI (`.ci/run`) passed on commit 0a6a4fb, which adds
only the run record to 67d4c12: 15 steps passed, none failed.

Known weaknesses, each met today, with the figures of the ais mode at ss
in run s8:

- The core reset from `u_clkrst.u_core_reset.stage2` reaches the ingress
  time-stamp flops through the reset bypass mux and 21 buffers in series
  that timing repair placed, from 4.07 ns to 11.09 ns of arrival. Recovery
  is met with 1.474 ns, but the reset net is a repeater chain and not a
  planned distribution.
- The clock trunk's fan buffers drive far more than the leaves:
  `clock_trunk_4_fan_buffer` 741 fF at 1.100 ns of slew and
  `clock_trunk_16_gate_buffer` 603 fF at 0.905 ns, within the 1.5 ns limit,
  where the leaf buffers see 0.11 to 0.15 ns.
- The worst setup path starts at `dmd_ready` (4.7 ns budget), passes an
  inv_16 that fans out to eleven loads (244 fF) and a nor2b_2 that drives
  a long wire at 0.715 ns of slew into the egress data enables, and ends at
  `u_egress.dmd_data[28]` with +0.108 ns.
- The far branch repeaters that the ECO stage adds route partly on met2,
  since the incremental global router does not hold new nets to the clock
  layers, so the branch takes a second repeater.
- The project's own netlist readers accepted a wire and an instance of one
  name (run s6); only the sign-off command's reader rejects it.
- With the hand-off SPEF and SDC the worst setup slack in ais at ss reads
  +0.018 ns, 90 ps below sign-off's own extraction of the same layout. The
  difference was not traced.
- The mode-switch test holds bursts off, so no burst descriptor is in
  flight at a switch, and an engine update cut in the middle of a cell's
  weight write was not reached (`runs/mode_switch.rst`).

## Hand-off views

`make views` builds every hand-off view from the final layout into
`build/illampu_bf/views/`: the routed database (odb and DEF), the merged
GDS, the netlist with and without physical cells, the abstract LEF, a
Liberty model for ais and vde at ss, tt and ff and for shift at ss, SPEF at
the min, nom and max RC corners, one stand-alone SDC per mode and the scan
chain order. `make views-readback` reads each view back with the open
tool that would consume it, and `make views-compare` times a top over the
ais and vde models at ss and ff against the final netlist and its SPEF;
`runs/views.rst` records both for the layout of release 1.1 (run v2). The
pin order is `flow/pin_order.txt`, and the mode-switch results are in
`runs/mode_switch.rst`. `doc/integration.rst` is the integrator's
datasheet, with the derates a top applies to the models.

## RTL freeze

The RTL is frozen from commit 7698ed0. The outline derived by the
floorplan stage at LANES = 3 is 2,798.88 x 1,865.92 um (3:2), a die area
of 5.222 mm2. The starting utilization, as the specification defines it
(section 10.1: cell area after the scan swap over the open regions), is
54.4 % (1,134,710 um2 over 2,087,582 um2). One change has been made
since, for the clock report: commit 97f2014 merges both gated legs and
the scan clock in one a211o cell, in place of the OR merge and the core
scan mux, which brings clk_core to its root buffers 0.37 ns earlier.

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, the
sky130A kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. All tool command lines live in `tools/`.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/illampu_bf.toml --only
lock,design,bench,coverage,mutants`, then the flow at full size from
synthesis through detailed routing, the ECO stage and fill, with the
floorplan check, which also holds the pins to the pin order and is seen
to fail on spoiled copies of it (`check-floorplan-fault`), and `signoff
run --early` on the placed design. On the final layout it runs the route
check (`scripts/check_route.py`: router
DRC, antennas, open nets and supplies, and negative slack that
`signoff/pending` does not list), which is also seen to fail on spoiled
inputs (`check-route-fault`), the scan shift through all 16 chains
(`scan-shift`, and `scan-shift-fault` on a broken chain), the trace of
every scan flop's SCE pin back to scan_en (`check-scan-enable`, and
`check-scan-enable-fault` on a moved SCE pin), and the equivalence of the
synthesized, placed and final netlists with the RTL.
`.ci/run` runs these steps one by one and counts them.

`make signoff` rebuilds every stage to GDS and runs the sign-off command,
which writes its figures to `runs/signoff.csv` (`SIGNOFF_FLAGS=` leaves
the file as it is and compares the run with it), then the project's own
checks (floorplan, route, scan shift, scan enable, equivalence, mode
switch on RTL and final netlist, four-state reset, clock insertion and
skew in both plans at ss, tt and ff) and the hand-off views. It runs
outside CI. Other targets: `make synth`, `floorplan`, `place`, `cts`,
`route`, `eco`, `final`, `gds`, `views`, `clock-report`, `route-picture`,
and the simulator targets of `tools/sim.mk`.

`build/` is a scratch folder; every result rebuilds from the committed
files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | generated cases, mode-switch, four-state reset and scan shift benches |
| `constraints/` | SDC of the modes ais, vde and shift |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `scripts/` | floorplan, route and scan chain checks, clock report, GDS merge, pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the layout runs, mode-switch results |
| `tools/` | tool command lines, synthesis script, tool versions |
