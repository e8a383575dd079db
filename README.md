# Illampu-BF

Illampu-BF is the multibeam receive beamformer of a satellite AIS and VDE
receiver. It takes snapshots of a 4 x 8 element VHF array from the
channelizer, forms 16 x LANES beams per channel (48 at LANES = 3), steers
nulls toward ship clusters outside each beam's footprint cell, detects
bursts by energy rise and differential-phase Doppler, and sends burst
descriptors and samples to the demodulators. It is one flat block on
sky130hd (sky130_fd_sc_hd cells, nine sky130_sram_2kbyte_1rw1r_32x512_8
memories) for 115.2 MHz at ss, 1.60 V, 100 C.

![Routed layout, run t9](runs/illampu_bf_route.png)

The design is **not signed off**. It is routed to GDS on its derived
floorplan, and its open items stand in `signoff/pending` with their figures.
The RTL is frozen (see below).

## Targets and results

Each figure names the run that produced it; the runs are listed in
`runs/runs.rst`. s3 is the whole sign-off run on commit 7698ed0, and the
clock report is `scripts/clock_report.tcl` on the same layout.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, ais / vde / shift, ss | >= 0 ns | +0.178 / +0.868 / +4.433 ns | s3 | met |
| Hold, every mode, ss / ff | >= 0 ns | +0.429 / +0.082 ns | s3 | met |
| Sustained cycles per snapshot | <= 512 | 512 | s3 bench | met |
| First beat to first beam sample | <= 44 cycles | 43 | s3 bench | met |
| Beam resume after a plan change | <= 4,000 cycles | 756 (bench), 687 to 740 (mode-switch test, eight switches) | s3 bench; mode switch of f22b56f on RTL and final netlist of 7698ed0 | met |
| Shortest clk_core phase in a plan change | >= 4.34 ns | 4.340 ns | mode switch of f22b56f, RTL and final netlist of 7698ed0 | met |
| clk_core skew, ss / tt / ff | <= 0.6 ns | 0.47 / 0.31 / 0.23 ns | clock report, 7698ed0 | met |
| clk_core insertion, ss | <= 4.5 ns | 4.63 ns (ais), 4.62 ns (vde) | clock report, 7698ed0 | **open** |
| clk_core insertion, tt / ff | <= 4.5 ns | 2.59 / 1.78 ns | clock report, 7698ed0 | met |
| Static IR drop per rail | <= 2 % | 0.70 % | s3 | met |
| Power, sustained workload | none | 197.3 mW (111.4 mW in the memories) | s3 | recorded |
| Router DRC, deck DRC, LVS | clean | 0, 0, clean | s3 | met |
| Mutants, general / control | 85 % / 70 % | 100 % / 100 % | s3 | met |
| Coverage, lines / branches | 90 % | 98.7 % / 97.0 % | s3 | met |
| Scan shift, 16 chains | every bit through | pass | scan-shift, 7698ed0 | met |
| Equivalence of the final netlist | proved | equivalent | equiv-final, 7698ed0 | met |
| Outline | 3:2, <= 7 mm2 | 2,798.88 x 1,865.92 um, 5.222 mm2 | s3 | met |
| Starting utilization (open regions) | 55 % | 54.4 % | floorplan of 7698ed0 | met |
| Placed cells | about 90,000 | 109,769 at LANES = 3 | s3 | 22 % over |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | s3 | met |

The sign-off command passes, but the design is not signed off: the
project's clock report fails the clk_core insertion limit at ss by 0.13 ns
(`runs/clock2.rst`), and that item stays in `signoff/pending`.

## RTL freeze

The RTL is frozen from commit 7698ed0. The outline derived by the
floorplan stage at LANES = 3 is 2,798.88 x 1,865.92 um (3:2), a die area
of 5.222 mm2. The starting utilization, as the specification defines it
(section 10.1: cell area after the scan swap over the open regions), is
54.4 % (1,134,710 um2 over 2,087,582 um2). From here on an RTL change
needs a reason from a report, a review or a failing test, written in its
commit.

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

`make signoff` rebuilds every stage to GDS and runs the sign-off command
and the project's own checks (floorplan, route, scan shift, scan enable,
equivalence, mode switch on RTL and final netlist, four-state reset, clock
insertion and skew). It runs outside CI. Other targets: `make synth`, `floorplan`,
`place`, `cts`, `route`, `eco`, `final`, `gds`, `clock-report`,
`route-picture`, and the simulator targets of `tools/sim.mk`.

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
