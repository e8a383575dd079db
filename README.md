# Illampu-BF

Illampu-BF is the multibeam receive beamformer of a satellite AIS and VDE
receiver. It takes snapshots of a 4 x 8 element VHF array from the
channelizer, forms 16 x LANES beams per channel (48 at LANES = 3), steers
nulls toward ship clusters outside each beam's footprint cell, detects
bursts by energy rise and differential-phase Doppler, and sends burst
descriptors and samples to the demodulators. It is one flat block on
sky130hd (sky130_fd_sc_hd cells, nine sky130_sram_2kbyte_1rw1r_32x512_8
memories) for 115.2 MHz at ss, 1.60 V, 100 C.

![Routed layout, run r1](runs/illampu_bf_route.png)

The design is **not signed off**. It is routed to GDS on its derived
floorplan, and one whole sign-off run (s1) has been made; its open items
stand in `signoff/pending` with their figures.

## Targets and results

Each figure names the run that produced it; the runs are listed in
`runs/runs.rst`. s1 is the whole sign-off run on commit 03e58b2; fix2 is a
run of the timing, electrical, crossing and LVS checks on commit 4217bad.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Setup, ais, ss | >= 0 ns | +0.019 ns (s1), -0.016 ns (fix2, 1 endpoint) | s1, fix2 | open |
| Setup, vde, ss | >= 0 ns | +0.792 ns | s1 | met |
| Setup, shift, ss | >= 0 ns | +0.177 ns | s1 | met |
| Hold, ais and vde, ss / ff | >= 0 ns | +0.408 / +0.115 ns | s1 | met |
| Hold, shift | >= 0 ns | -0.561 ns, 1 endpoint | fix2 | open |
| Sustained cycles per snapshot | <= 512 | 512 | s1 bench | met |
| First beat to first beam sample | <= 44 cycles | 43 | s1 bench | met |
| Beam resume after a plan change | <= 4,000 cycles | 756 (bench), 687 / 739 (mode-switch test) | s1 bench; mode-switch on RTL and routed netlist of 4217bad | met |
| Shortest clk_core phase in a plan change | >= 4.34 ns | 4.340 ns | mode-switch test, RTL and routed netlist | met |
| clk_core skew at ss | <= 0.6 ns | 0.41 ns | clock report, 4217bad | met |
| clk_core insertion at ss | <= 4.5 ns | 6.67 ns | clock report, 4217bad | open |
| Static IR drop per rail | <= 2 % | 0.49 % | s1 | met |
| Power, sustained workload | none | 197.8 mW | s1 | recorded |
| Router DRC | 0 | 0 | s1 | met |
| Deck DRC and LVS | clean | open, see `signoff/pending` | s1, fix2 | open |
| Mutants, general / control | 85 % / 70 % | 100 % / 80 % | mutants run after b82f891 | met |
| Coverage, lines and branches | 90 % | passed | s1 | met |
| Outline | 3:2, <= 7 mm2 | 2,798.88 x 1,865.92 um, 5.22 mm2 | p5 | met |
| Open-region utilization | 55 % | 47 to 56 % | p5 | met |
| Placed cells | about 90,000 | 111,866 at LANES = 3 | s1 | 24 % over |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | s1 | open |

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
