# Illampu-BF

Illampu-BF is the multibeam receive beamformer of a satellite AIS and VDE
receiver. It takes snapshots of a 4 x 8 element VHF array from the
channelizer, forms 16 x LANES beams per channel (48 at LANES = 3), steers
nulls toward ship clusters outside each beam's footprint cell, detects
bursts by energy rise and differential-phase Doppler, and sends burst
descriptors and samples to the demodulators. It is one flat block on
sky130hd (sky130_fd_sc_hd cells, nine sky130_sram_2kbyte_1rw1r_32x512_8
memories) for 115.2 MHz at ss, 1.60 V, 100 C.

![Placed layout, run p5](runs/illampu_bf_place_small.png)

The design is **not signed off**. It is placed on its derived floorplan;
clock tree, routing, GDS and the whole sign-off run are still open.

## Targets and results

Each figure names the run that produced it; the runs are listed in
`runs/runs.rst`.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Setup, ais, ss (placed, ideal clocks) | >= 0 ns | -1.12 ns | p5, 3f95c50 | open |
| Setup, vde, ss (placed, ideal clocks) | >= 0 ns | -0.66 ns | p5, 3f95c50 | open |
| Hold at ss and ff, all modes | >= 0 ns | not measured | none | open |
| Sustained cycles per snapshot | <= 512 | 513 | bench, 5d85eda (LANES = 8) | open |
| First beat to first beam sample | <= 44 cycles | 43 | bench, 5d85eda (LANES = 8) | met on RTL |
| Beam resume after a plan change | <= 4,000 cycles | 687 / 739 | mode-switch bench, 3f82dbd (LANES = 8) | met on RTL |
| Shortest clk_core phase in a plan change | >= 4.34 ns | 4.340 ns | mode-switch bench, 3f82dbd | met on RTL |
| clk_core skew / insertion | 0.6 / 4.5 ns | not measured | none | open |
| Static IR drop per rail | <= 2 % | not measured | none | open |
| Open-region utilization | 55 % | 47 to 56 % | p5, 3f95c50 | met |
| Outline | 3:2, <= 7 mm2 | 2,798.88 x 1,865.92 um, 5.22 mm2 | p5, 3f95c50 | met |
| Placed cells | about 90,000 | 104,735 | p5, 3f95c50 | 16 % over |
| Sign-off | SIGNOFF PASS | not run whole | none | open |

Open items and their figures are listed in `signoff/pending`.

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, the
sky130A kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. All tool command lines live in `tools/`.

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/illampu_bf.toml --only lock,design,bench,mutants`,
synthesis, floorplan and placement at full size, the floorplan check and
`signoff run --early` on the placed design. Other targets: `make synth`,
`make floorplan`, `make place`, `make picture`, and the simulator targets
of `tools/sim.mk` (`bench-verilator`, `bench-sim`, `mode-switch-rtl`,
`mode-switch-netlist`, `reset-x`, `sim-fault-checks`).

`build/` is a scratch folder; every result rebuilds from the committed
files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | generated cases, mode-switch and four-state reset benches |
| `constraints/` | SDC of the modes ais, vde and shift |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `scripts/` | floorplan check, clock report, layout picture |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the layout runs |
| `tools/` | tool command lines, synthesis script, tool versions |
