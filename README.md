# Illampu-BF

Illampu-BF is the multibeam receive beamformer of a satellite AIS and VDE
receiver. It takes snapshots of a 4 x 8 element VHF array from the
channelizer, forms 16 x LANES beams per channel (48 at LANES = 3), steers
nulls toward ship clusters outside each beam's footprint cell, detects
bursts by energy rise and differential-phase Doppler, and sends burst
descriptors and samples to the demodulators. It is one flat block on
sky130hd (sky130_fd_sc_hd cells, nine sky130_sram_2kbyte_1rw1r_32x512_8
memories) for 115.2 MHz at ss, 1.60 V, 100 C.

![Routed layout of release 1.7, run s18 (commit b99a747)](runs/illampu_bf_route.png)

![Clock tree routing of release 1.7, run s18](runs/illampu_bf_clock.png)

Release 1.7 mends two defects of the burst detector and the
first-sample target during engine updates. A pass-0 beam that follows a
cut bypass pass 0 of its channel takes the detector states that the cut
pass wrote back, and every beam is decided with all fields of one
BURST_CTRL value. The beam sequencer bypasses a snapshot also during the
36-cycle wait after a weight write, and while a weight request waits,
once per request, so at the plan's rates, through engine updates and
WEIGHT_DATA writes, every snapshot's first sample leaves within 43 cycles
of its first beat; the one exception, a first beat one to four cycles
after a write to a cell of pass 0 is granted outside a pass start, gives
79 to 82 cycles and stands in `signoff/pending`. Each mend has a test in
the burst state or first sample bench (`tests/burst_state/`,
`tests/first_sample/`) that fails on the RTL of release 1.6 and passes
now. The base layers are laid out again from this RTL, with the strips
beside the macros capped lower so that global routing closes without
overflow. Release 1.6 mended eight defects of release 1.5 (weight grant,
bypass after a cut snapshot, valid bits, BEAM_SHIFT, engine parameters,
COV_SHIFT, NOISE_INIT), each with its test in the weight grant and
configuration sampling benches.

Since the release commit, the grid search bench (`tests/grid_search/`)
checks at the block's ports that a cell greater than both its neighbours
in its own row is no maximum when a neighbour in the row below is
greater (specification of the weight engine, section 6.3.4). It fails
on the RTL with the grid search's `has_down` line changed so that only
last-row cells see the row below, and passes on the RTL and on the
synthesized and final netlists. No RTL, constraint or flow file changed.
Whole sign-off run s19 on commit 305e72a, which adds the bench, gave
SIGNOFF PASS with the 29 groups and figures of s18, and every project
check passed, the grid search bench among them (make exit 0).

The design is **signed off** as release 1.7 at commit b99a747, by whole
sign-off run s18 (`runs/signoff13.rst`): `make signoff` from a clean
checkout with an empty build folder gave SIGNOFF PASS with 29 groups
passed, lock, drc and lvs among them, at 154.1 mW, and every project
check passed and make ended with exit 0 after 120 minutes: floorplan,
route, scan shift, scan enable, equivalence of the synthesized, placed
and final netlists, netlist names, mode switch (16 seeds) and four-state
reset on the RTL and the final netlist, the five extra benches on the
RTL, the earlier RTL and the synthesized and final netlists, clock
reports, the hand-off views with their model comparison (within 10 ps)
and read-back, the path comparison (within 0.9 ps) and the SRAM slew
table. s18's final DEF equals that of layout run l13 in the working
tree, byte for byte. The layout before it, l11, had given SIGNOFF PASS
in run k22 but failed the project's clock report on the pclk wire to its
scan mux (1.092 ns of slew against 0.5 ns), which a buffer beside the
port mends (commit 589fa27). Releases 1.0 to 1.6 are listed under
Releases.

## Releases

Each release is named by its commit. The signing run is a whole `make
signoff` from a clean checkout of that commit, and each release builds
from a checkout of its commit.

| Release | Commit | Signing run | State |
|---|---|---|---|
| 1.0 | fb9107d | none (partial runs s4 and s5) | not signed off; open: clock slew at three SRAM taps (1.556 ns against 1.5 ns) and six ct.1_b contact markers, both closed in 1.1 |
| 1.1 | 67d4c12 | s8 | signed off; hand-off views read back from its layout (run v2), widened mode-switch test |
| 1.2 | 5224629 | s9 | signed off; a clock gate on each memory port, 141.4 mW; views read back from its layout (run v3) |
| 1.3 | 5f36984 | s9 (design of 1.2) | signed off; hand-off SPEF and constraints time the block as sign-off does, every model compared, mode-switch test with bursts open, netlist readers refuse a name clash; views run v4 on the s9 layout |
| 1.4 | b130039 | s11 | signed off; clock tree to a transition plan, reset trees, 1,343 spare cells; the 4.25 ns insertion target of the clock plan missed by 19 ps (pending). First build 1b1df06 (s10) not signed off: its models missed east_in hold by 49 to 56 ps |
| 1.5 | e0e344f | s15 | signed off (first at d73c77a by s14, the same layout); STATUS[6] update cut as a metal-only patch of the 1.4 layout (15 spare cells, 33 nets on met1 to met3, frozen: 0 cells added, removed, moved or resized); pending: the 4.25 ns insertion plan (as 1.4) and the update cut bench outside sign-off's bench and gate simulation (tool) |
| 1.6 | 3774418 | s17 | signed off; eight defects seen at the ports mended in the RTL (weight grant, bypass after a cut snapshot, valid bits against beams in flight, BEAM_SHIFT, engine parameters, COV_SHIFT, NOISE_INIT), every SRAM input held to 0.5 ns, base layers laid out again; run s16 on 7a71bc5 failed drc on one met3 hole, filled since; pending: the 4.25 ns insertion plan (4.411 ns) and the extra benches outside sign-off's bench and gate simulation (tool) |
| 1.7 | b99a747 | s18 | signed off; two defects of the burst detector mended (state bank after a cut pass 0, BURST_CTRL taken whole), bypass during the wait after a weight write and past a waiting request once; base layers laid out again with the strips beside the macros capped lower and a buffer at the pclk port; pending: the 4.25 ns insertion plan (4.283 ns), the first sample of a snapshot one to four cycles after a grant to a pass-0 cell (79 to 82 cycles) and the extra benches outside sign-off's bench and gate simulation (tool); commit 305e72a adds the grid search bench and is signed off by s19 |

The design of 1.1 (RTL, constraints, flow and limits) differs from that of
940bc1c, signed off by s7, only in the scripts that write and check the
hand-off views. The same holds for 1.3 against 1.2: between 5224629 and
the 1.3 commit the RTL, constraints, limits and the flow scripts up to the
final layout are unchanged, and the make recipes gain only the netlist
name check ahead of the floorplan stage and the equivalence jobs, which
writes no file of the flow. Release 1.2 changes the memory wrapper and the
clock plan of 1.1; the reason is the power analysis of the 1.1 layout
(`runs/power1.rst`).

Releases 1.6 and 1.7 lay the base layers out again from their own RTL.
The metal-only patch of release 1.5 and what builds and checks it
(`metal.mk`, `wiring.mk`, `flow/eco_patch.txt`, `flow/metal_patch.tcl`,
`flow/metal_route.tcl`, `flow/metal_finish.tcl`, `scripts/check_wiring.py`,
`scripts/splice_def.py`, `scripts/patch_record.py`, `scripts/patch_paths.tcl`,
`scripts/patch_picture.tcl`, `scripts/side_by_side.py` and
`signoff/base_def.sha256`) stay in the tree outside the build and CI; they
run at commit e0e344f, the release commit of 1.5, whose Makefile
includes them (`runs/metal1.rst`).

Release 1.4 closed these weaknesses of releases 1.1 to 1.3, with the
figures of the ais mode at ss in run s9 (releases 1.2 and 1.3) and in
run s11 (`runs/clock4.rst`, `runs/signoff10.rst`):

- Insertion at ss kept 0.059 ns to its 4.5 ns limit (4.441 ns; 0.108 ns
  in 1.1), and the gating of the engine's update registers and the
  egress FIFO, which would save another 25 to 30 mW, broke that limit and
  was not taken. Release 1.4 builds the trunk to a transition plan and
  reads 4.269 ns, 0.231 ns inside the limit; the gating was not taken up
  again.
- The core reset from `u_clkrst.u_core_reset.stage2` reached its
  farthest recovery checks through the reset bypass mux and a chain of
  about twenty buffers that timing repair placed, arriving at 11.35 ns
  (11.09 ns in 1.1), with recovery met by 1.054 ns. Release 1.4 gives
  both synchronized resets a buffer tree: recovery +3.493 ns.
- The clock trunk's fan buffers drove far more than the leaves:
  `clock_trunk_18_gate_buffer` 685 fF at 1.019 ns of slew and
  `clock_trunk_4_fan_buffer` 643 fF at 0.961 ns, where the leaf buffers
  saw 0.11 to 0.15 ns, with no transition target for the tree. Release
  1.4 holds every clock net within 0.393 ns at ss.
- The far branch repeaters that the ECO stage added routed partly on
  met2, since the incremental global router does not hold new nets to
  the clock layers, so a branch took a second repeater. Release 1.4
  repeats the trunk's branches with inverter pairs in the tree stage,
  and its ECO stage adds no repeater.
- The base layers held no spare cell, so any fix needed a new layout.
  Release 1.4 lays 1,343 spare cells in 79 clusters; release 1.5 uses 15
  of them and one tie output.

## Targets and results

Each figure names the run that produced it. The runs are listed in
`runs/runs.rst`; k22, s18 and s19 are recorded in `runs/signoff13.rst`, s16 and s17 in `runs/signoff12.rst`, s15 in
`runs/signoff11.rst` and s11 in `runs/signoff10.rst`. Figures of releases
1.1 to 1.3 stand in those records. The clock report is `scripts/clock_report.tcl` on
the final layout, with wires extracted as sign-off extracts them.

| Target | Limit | Release 1.5, s15 | Release 1.6, s16 | Release 1.7, s18 | State (1.7) |
| --- | --- | --- | --- | --- | --- |
| Setup, ais / vde / shift, ss | >= 0 ns | +0.249 / +1.286 / +5.635 ns | +0.218 / +0.712 / +6.166 ns | +0.352 / +0.972 / +4.531 ns | met |
| Hold, every mode, ss / tt / ff | >= 0 ns | +0.446 / +0.196 / +0.101 ns (shift at tt and ff: the new path from the held bit to the copy bit of STATUS[6]; +0.264 / +0.137 ns in 1.4) | +0.418 / +0.190 / +0.112 ns | +0.506 / +0.236 / +0.122 ns | met |
| Sustained cycles per snapshot | <= 512 | 512 | 512 | 512 | met |
| First beat to first beam sample | <= 44 cycles | 43 | 43 (also for a snapshot that cuts one formed from the window, weight grant bench) | 43 for every snapshot at the plan's rates, through an engine update and WEIGHT_DATA writes (first sample bench); 79 to 82 for a first beat one to four cycles after a grant to a cell of pass 0 outside a pass start (`hold_sweep`) | missed in that one case (pending, first_sample); met otherwise |
| Beam resume after a plan change | <= 4,000 cycles | 756 (bench); 687 to 740, and 1,412 to 1,451 for a switch back while settling (16 seeds, final netlist of s14) | 756 (bench); 687 to 740, and 1,412 to 1,451 (mode-switch test, 16 seeds, RTL and final netlist) | 756 (bench); 687 to 740, and 1,412 to 1,451 (mode-switch test, 16 seeds, RTL and final netlist) | met |
| Beams after resume equal the model's | every sample | every sample (16 seeds, final netlist of s14) | 155,195 of 155,195, with 11,697 burst descriptors (16 seeds, RTL and final netlist) | 155,100 of 155,100, with 11,684 burst descriptors (16 seeds, RTL and final netlist) | met |
| Shortest clk_core phase in a plan change | >= 4.34 ns | 4.340 ns | 4.340 ns (16 seeds, RTL and final netlist) | 4.340 ns (16 seeds, RTL and final netlist) | met |
| clk_core skew, ss / tt / ff | <= 0.6 ns | 0.419 / 0.293 / 0.222 ns | 0.465 / 0.266 / 0.196 ns | 0.473 / 0.334 / 0.227 ns | met |
| clk_core insertion, ss (derated latest) | <= 4.5 ns | 4.269 ns (ais), 4.245 ns (vde); plan missed by 19 ps in ais | 4.411 ns (ais), 4.384 ns (vde); plan 4.25 ns missed by 161 ps in ais | 4.283 ns (ais), 4.261 ns (vde); plan 4.25 ns missed by 33 ps in ais | met (4.5 ns); plan missed, pending |
| clk_core insertion, tt / ff | <= 4.5 ns | 2.368 / 1.586 ns | 2.428 / 1.620 ns | 2.390 / 1.582 ns | met |
| Static IR drop per rail | <= 2 % | 0.44 % (worst rail) | 0.43 % (worst rail) | 0.44 % (worst rail) | met |
| Power, sustained workload | <= 166 mW (1.2) | 144.7 mW | 145.3 mW | 154.1 mW (8.7 mW over 1.6, not traced) | met |
| Slew, capacitance, fanout | library and SDC limits | 28 of 28 items | 28 of 28 items, every SRAM input held to 0.5 ns | 28 of 28 items, every SRAM input held to 0.5 ns | met |
| Router DRC, deck DRC, LVS | clean | 0, clean, clean | 0, clean, clean (s17; one m3.7 hole in s16, before the fill) | 0, clean, clean | met |
| Mutants, general / control | 85 % / 70 % | 100 % / 95 % | 100 % / 100 % | 100 % / 100 % | met |
| Coverage, lines / branches | 90 % | 98.7 % / 97.1 % | 98.4 % / 96.9 % | 98.4 % / 96.9 % | met |
| Scan shift, 16 chains | every bit through | pass (21,810 flops; the three registers of STATUS[6] and 18 of 1.4 outside the chains) | pass (21,877 scan flops; those of the clock multiplexer, the clock and reset unit's reset synchronizers and the spare cells plain) | pass (21,899 scan flops in 16 chains of 1,368 or 1,369) | met |
| Equivalence of the synthesized, placed and final netlists | proved | synthesized and final netlists equivalent; the placed netlist is that of 1.4 | synthesized, placed and final netlists equivalent | synthesized, placed and final netlists equivalent | met |
| Outline | 3:2, <= 7 mm2 | 2,798.88 x 1,865.92 um, 5,222,486 um2 | 2,798.88 x 1,865.92 um | 2,798.88 x 1,865.92 um | met |
| Starting utilization (open regions) | 55 % | floorplan check 0.549 | floorplan check 0.546 | floorplan check 0.559 | met |
| Placed cells | about 90,000 | 110,996 in the final netlist; 1,327 of the 1,343 spare cells left unused | 111,992 (sign-off's count), 1,343 of them spare cells | 111,965 (sign-off's count), 1,343 of them spare cells | 25 % over |
| Timing models against the final netlist | within 20 ps | within 9 ps, every port group of every model (s14) | within 15 ps, every port group of every model | within 10 ps, every port group of every model | met |
| Hand-off SDC and SPEF against sign-off, worst setup and hold of each mode at ss and ff | within 20 ps | within 2.4 ps (s14) | within 5.5 ps | within 0.9 ps | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (30 passed, frozen included) | SIGNOFF PASS (29 passed, s17); SIGNOFF FAIL in s16 (drc: one m3.7 hole, filled since) | SIGNOFF PASS (29 passed, s18); SIGNOFF PASS on layout l11 in k22 | met |
| Metal-only patch against release 1.4 | no cell added, removed, moved or resized; via3 to met5 unchanged | 0 / 0 / 0 / 0 cells, 33 nets rerouted (frozen, s14); the 33 changed nets are the patch's (wiring check) | not applicable: the base layers are laid out again | not applicable | not applicable |
| STATUS[6] update cut bench | passes; fails on 1.4 | passes on RTL, synthesized and final netlists; fails on 1.4 at STATUS[6] | passes on RTL, synthesized and final netlists; fails on 1.4 | passes on RTL, synthesized and final netlists; fails on 1.4 | met; sign-off's bench and gate simulation do not run it (pending, tool) |
| SRAM input slew, every mode, ss | <= 0.5 ns | not checked (1.5 ns) | 0.373 ns at the address pins, 0.408 ns at the data inputs, 0.367 ns at chip select and write enable, in ais, vde and shift alike (`make sram-pin-slew`) | 0.392 ns at the address pins, 0.378 ns at the data inputs, 0.348 ns at chip select and write enable, in ais, vde and shift alike (`make sram-pin-slew`) | met |
| Weight write granted after a channelizer pause, east back-pressure, framing errors | bounded, without the partners | no bound | 23 to 69 cycles (weight grant bench); at most 561 cycles by the specification's section 6.4 | 23 to 69 cycles (weight grant bench); at most 594 cycles by the specification's section 6.4 | met |
| Weight grant bench, 7 tests | passes; fails on 1.5 |  | passes on RTL, synthesized and final netlists; fails on 1.5 (framing_write on the first mend, 0c266b1) | passes on RTL, synthesized and final netlists; fails on 1.5 | met; sign-off's bench and gate simulation do not run it (pending, tool) |
| Configuration sampling bench, 4 tests | passes; fails on 1.5 |  | passes on RTL, synthesized and final netlists; fails on 1.5 | passes on RTL, synthesized and final netlists; fails on 1.5 | met; sign-off's bench and gate simulation do not run it (pending, tool) |
| Burst state bench, 2 tests | passes; fails on 1.6 |  |  | passes on RTL, synthesized and final netlists; fails on 1.6 | met; sign-off's bench and gate simulation do not run it (pending, tool) |
| First sample bench, 3 tests | passes; fails on 1.6 |  |  | passes on RTL, synthesized and final netlists (with the 79 to 82 cycles of `hold_sweep` as the specification states them); fails on 1.6 | met; sign-off's bench and gate simulation do not run it (pending, tool) |
| Grid search bench, 1 test | passes; fails with the grid search's `has_down` line changed |  |  | not in s18; in s19 (commit 305e72a): passes on RTL, synthesized and final netlists; fails with the line changed (CLUSTER_COUNT 3 against the engine model's 2) | met; sign-off's bench and gate simulation do not run it (pending, tool) |

## What is signed off and what is open

Signed off, by run s18 on commit b99a747 (release 1.7): every group of
the sign-off command that applies to the block, the lock and the power
goal of 166 mW among them (154.1 mW), and the project's own checks listed
under Building and testing, every one of which passed in s18 (make exit
0). Run s19 signed off commit 305e72a, release 1.7 with the grid search
bench, in the same way, with the same figures (`runs/signoff13.rst`,
section 5).

Three rows stand in `signoff/pending`. The clock plan's insertion target
of 4.25 ns is missed (4.283 ns in ais at ss in run s18, at a lane's
read-enable register, 33 ps over the plan); it is a target of the clock
plan, below the 4.5 ns limit, which is met. A snapshot whose first beat
comes one to four cycles after a weight write to a cell of pass 0 is
granted outside a pass start gives its first sample 79 to 82 cycles
after that beat, against the requirement's 44 cycles: the bypass pass 0
would read that cell's words before the write reaches them, so the
snapshot waits for the window; every other snapshot gives 43 cycles. The
update cut, weight grant, configuration sampling, burst state, first
sample and grid search benches run in sign-off's coverage and mutant
checks only, since the design's bench takes at most twelve runs and the
locked bench holds all twelve; that row's reason starts with 'tool:', and
`make update-cut-rtl`, `weight-grant-rtl`, `config-sample-rtl`,
`burst-state-rtl`, `first-sample-rtl` and `grid-search-rtl`, with their
`-synth`, `-final` and `-fault` targets, stand in for it.

Releases 1.4 (commit b130039, run s11), 1.5 (commit e0e344f, run s15)
and 1.6 (commit 3774418, run s17) stay signed off, each built from its
own commit. The power of release 1.7 reads 8.7 mW more than that of 1.6
(154.1 against 145.3 mW, clock 36.4 mW and memories 65.4 mW in s18),
within the goal; the rise was not traced.

The sign-off command printed the notes below in run s18, the signing run
of release 1.7. Each names a limit of what its group covers;
the right column gives what the project does beside it. The earlier
signing runs printed the same notes, with the differences that their
records give.

| Group | Note of the sign-off command | Beside it |
|---|---|---|
| rtl | not a full proof: 258 of 66,393 compare points rest on 20,000 random cycles (`u_burst.u_energy.cross_i[10]` and 257 more) | `make equiv`, `equiv-place` and `equiv-final` prove the synthesized, placed and final netlists equal to the RTL (exit 0) |
| rtl, equiv | compared only with scan_en = 0 and scan_mode = 0; the 16 `scan_out` outputs not compared | the scan shift simulation passes every chain of the final netlist |
| crossings | listed with a reason, and not verified: `other/*` (the chain ends at `scan_out` in ais and vde) and `other/rst_n` | the reasons stand in `signoff/illampu_bf.toml`; no project check verifies them |
| crossings | mode shift only shifts scan chains, and was not searched | scan shift simulation |
| crossings | an input timed against a clock is taken as synchronous unless a crossing names it | the asynchronous inputs are named as crossings |
| crossings | structure only: Gray coding, pulse widths and the data's stability are left to the bench | the testbench and the mode-switch test |
| mutants | control: 110 set aside by rule, without proof, and redrawn (2 in run s16); each changes only a RAM's idle pins, unused reads or the order of words, or scan mode | none; the set-aside mutants are not tested |
| coverage, mutants | 11 points in constant functions, or in code that constants switch off, are not counted; the design's own bench alone reaches 98.1 % of lines, 96.6 % of branches and 96.7 % of general mutants, which is what binds at a release | the extra benches bring coverage and mutants to the table's figures |
| bench | no run toggles the clock scan_clk | scan shift simulation |
| structure | unread inputs that are listed: 2 (`apb_paddr[1:0]`, word-aligned registers) | none needed |
| slack | paths that touch the SRAM are estimates: its timing views are typical only | none; the SRAM cells carry a 10 % derate |
| electrical | antenna diodes count as capacitance and not as fanout | every SRAM input is held to 0.5 ns by the copy of the memory's view that sign-off reads; `make sram-pin-slew` writes the worst slew of each input bus |
| exceptions | paths through the arcs disabled at `constraints/ais.sdc:20` and `vde.sdc:20` (the idle leg of the clock merge) are not timed | section 8 of the specification; the mode-switch test |
| exceptions | the false paths inside one clock at `ais.sdc:66`, `vde.sdc:66` and `shift.sdc:63` need the project's proof or assertion | proofs 1 and 2 of the specification's constraints section, with their assertions and `make check-scan-enable` |
| power | activity from a run without cell delays, so glitch power is left out; no period compared at scan_clk; SRAM power only as Liberty states it | the power figures are estimates |
| ir | static, with ideal supplies at the 308 VGND and 310 VPWR points of `power.sources` | none |
| routing | the router's checker skips some LEF58_ENCLOSURE rules; nets with a non-default rule were held to the LEF's spacing | the deck DRC is clean |
| drc | the SRAMs are black boxes; density was not checked | none |
| lvs | the SRAMs are black boxes | none |
| record | 19 figures written to `runs/signoff.csv`, not compared | none |

CI (`.ci/run`) passed on commit 305e72a, which adds the grid search bench, with 34 of 34 steps in 42 minutes, in a fresh clone with an empty HOME, beside run s19. It passed on commit b99a747, the release commit of 1.7, with 31 of 31 steps in 34 minutes, in a fresh clone with an empty HOME, beside run s18. It passed on commit 0c3acc9, which holds the RTL, benches and CI steps of release 1.7 but not its buffer at the pclk port, with 31 of 31 steps in 36 minutes in a fresh clone with an empty HOME, beside another run on the machine. It passed on commit 3774418, the release commit of 1.6, with 25 of 25 steps in 32 minutes, in a fresh clone with an empty HOME, and on b9d0cda, which differs from it only in records and documents, with 25 of 25 in 26 minutes. CI passed on commit e0e344f, the release commit of 1.5, with 23 of
23 steps in 27 minutes, and on b130039, the release commit of 1.4, with
16 of 16 steps in 20 minutes, each in a fresh clone with an empty HOME.

Known weaknesses of release 1.7, each within its limit unless
`signoff/pending` lists it, with the figures of the run named:

- The grant bound of 594 cycles (specification, section 6.4) is derived
  by reasoning on the sequencer; it adds to the 561 cycles of release 1.6
  one bypass pass 0 cut by a framing error, since a bypass may now pass
  a waiting request once. The locked bench's weight stream reads 501
  cycles, and the weight grant bench's cases 23 to 69; no bench aims at
  the worst arrangement of the bound, and no test shows that a second
  bypass is held back while a passed request waits (the weight grant
  bench's `framing_write` shows that framing errors do not hold a write
  off).
- A snapshot whose first beat comes one to four cycles after a write to
  a cell of pass 0 is granted outside a pass start is formed from the
  window, 79 to 82 cycles to its first sample (`signoff/pending`,
  first_sample). A bypass pass 0 that gives way to a weight write, which
  it does only while it waits for a beat, is formed again from the
  window as well. A snapshot cut by a framing error after its pass 0
  gave way completes that pass with zeros from the element at which it
  stopped, so elements that arrived in between count as zero.
- COV_COUNT is read by the covariance unit every cycle; interface
  section 2.2 states it.
- The first sample bench sees no grant at the ports: its update tests
  send snapshots at the plan's rates with a fixed seed (46 in AIS and 57
  in VDE during the update, 0 of 21 and 1 of 18 WEIGHT_DATA writes to a
  cell of pass 0) and would fail if a first beat fell one to four cycles
  after a grant to a pass-0 cell; they check latency, order and counts,
  not beam values. `hold_sweep` checks beam values, at one pclk phase,
  with one-word writes; the engine's 32-word writes during the wait are
  covered for latency only. The burst state bench's `cut_pass0` reaches
  both bank parities through a lead-in snapshot that changes the count
  of passes before each round, and it reads the noise that a cut pass
  leaves only through the decisions that follow.
- The weight grant bench never exercises the branch in which a beam
  formed with element 31 must open a burst, its one-word writes cannot
  show a mix inside a beam (only the engine's cell writes in
  `pause_engine` can), and `reset_write` does not check the valid bit
  over cleared weights. The configuration sampling bench moves
  BEAM_SHIFT between 24 and 1 only, writes DETECT_LEVEL, GRID_ORIGIN and
  GRID_PITCH but not MERGE_LIMIT, RESIDUAL_FLOOR or NEWTON_LIMIT and
  reads CLUSTER_COUNT but not the directions, writes COV_SHIFT only after
  a snapshot's last beat, and checks that every burst state of a clear
  takes one NOISE_INIT, not which one. Both benches assume LANES = 3.
- The grid search bench holds one scene at the reset grid: the cell
  that only its neighbours below keep from being a maximum lies in row 0,
  and all three of those neighbours are greater than it. No scene aims at
  a row 1 cell or at a cell held back by a single diagonal neighbour
  below; those terms of the rule are tested only where the locked bench's
  engine scenes and sign-off's mutant sample reach them. The bench
  assumes LANES = 3.
- The clock insertion at ss is 4.283 ns (ais) and 4.261 ns (vde) in
  run s18, against 4.411 ns in release 1.6 and 4.269 ns in 1.5; the
  4.5 ns limit is met and the plan's 4.25 ns stands in
  `signoff/pending`.
- The route stage falls back to global routes without timing weights
  when the timed ones overflow, which cost up to 2.4 ns of setup on
  earlier placements of this RTL (`runs/signoff13.rst`); the timed
  routes of the signed-off layout did not overflow. The strips beside the macros
  are capped at 20 % and those between a macro and the die edge at
  10 %, set from the congestion of this RTL's placements, not from a
  rule that carries to another netlist. The router does not check hole
  area, so the final stage fills holes below the kit's minimum with a
  patch of the enclosing net (none in release 1.7; one met3 hole in
  release 1.6).
- The antenna repair puts repeaters and gates with an open output on
  long nets, clock nets among them (on the pclk wire in layout l11); the
  clock report reads their slew, and sign-off's electrical check their
  loads.
- The memory view charges its energy on every clock edge of a port,
  selected or not, so most of the 54 mW saved by the port gates rests on
  the typical-only view. The power of a real macro whose clock stops is
  not modelled (`runs/power2.rst`).
- In release 1.6 (run s16) the worst setup path, +0.218 ns in ais at ss, ran from
  `u_covariance.operand_b[20]` to `u_covariance.u_product_im.total0[8]`.
- The project's netlist readers refuse a net and an instance of one name
  (since commit 20884b9): the Python readers check the netlist
  themselves, and the floorplan, equivalence, simulator and sta targets
  run the same check before the tool reads it. The check rests on the
  project's own netlist parser, which stops on any statement it does not
  understand. DEF readers are not checked, because DEF keeps nets and
  components in separate sections, where one name may serve both.
- The layout stages time gate inputs that carry one signal as switching
  together, which sign-off does not, so their hold repair may add buffers
  that sign-off would not need; only the timing models are written with
  each input alone (since commit b130039). The cost was not measured.
- The hand-off constraints name one reference pin for ss, tt and ff, so a
  stand-alone reading differs from sign-off's, which picks its pin at each
  corner, by up to 0.9 ps in run s18 (5.5 ps in s16, 2.4 ps in s14). The flow's own stage reports still
  extract with the router's extractor, which reads the worst setup of
  ais at ss about 150 ps worse than sign-off (+0.056 against +0.218 ns in release 1.6, run s16).
- STATUS[6] reads 1 from a plan change that ends an update until the
  next update completes, but it lags the core by up to 200 core cycles
  as the other status bits do and raises no interrupt, so software polls
  it after each plan change. The ID register has no revision field, so
  software cannot tell the releases apart by reading it.
- In the mode-switch test no word is offered while the old clock stops,
  because the plan outputs change only after the held word is taken, so
  the hold rule is checked at every edge but never across a clock stop.
  The rule that a descriptor is taken once a sample two passes later is
  taken is the test's own, from the egress queue order.

## Hand-off views

`make views` builds every hand-off view from the final layout into
`build/illampu_bf/views/`: the routed database (odb and DEF), the merged
GDS, the netlist with and without physical cells, the abstract LEF, a
Liberty model for ais and vde at ss, tt and ff and for shift at ss, SPEF at
the min, nom and max RC corners, one stand-alone SDC per mode and the scan
chain order. `make views-readback` reads each view back with the open
tool that would consume it, and `make views-compare` times a top over
every model against the final netlist and its SPEF. `runs/views.rst`
records them for releases 1.1 to 1.3 (runs v2 to v4) and for the first
layout of release 1.4 (run v6). `make signoff` builds, reads back and
compares them on each signing layout: in run s18 (release 1.7)
every port group of every model agreed with the final netlist within 10 ps, and `make views-paths` found the hand-off constraints and parasitics within 0.9 ps of sign-off's reading in every mode at ss and ff (`runs/signoff13.rst`); run s16 gave 15 ps and 5.5 ps for release 1.6 (`runs/signoff12.rst`); runs s14 and s15 gave 9 ps and
2.4 ps for release 1.5 (`runs/signoff11.rst`), and run s11 9 ps and
3.0 ps for release 1.4 (`runs/signoff10.rst`).
Each timing model is written in a session with its corner alone loaded,
since with several the fast model takes the slow clock-to-output. The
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
Release 1.2 makes the second, for power: commit 0776744 gives each
memory port a test-enabled clock gate in the memory wrapper, and the
outline is kept. Release 1.6 mends eight defects in the beam sequencer,
the lanes, the covariance unit, the engine and the burst detector
(commits 0c266b1, 373a496 and ca0b01e), and release 1.7 two defects of
the burst detector and the bypass during weight writes (commits 845e62d
and fd6d546), each with the outline kept.

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, the
sky130A kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. All tool command lines live in `tools/`.

The test command, which CI runs, is

    make ci

`make ci` runs `signoff run signoff/illampu_bf.toml --only
lock,design,bench,coverage,mutants`, then builds every stage from the
RTL to the placed design and runs the floorplan check, which also holds
the pins to the pin order and is seen to fail on spoiled copies of it
(`check-floorplan-fault`), and `signoff run --early`. It then builds the
final layout (`make final`) and runs the route check
(`scripts/check_route.py`: router DRC, antennas, open nets and supplies,
and negative slack that `signoff/pending` does not list), with
`check-route-fault`; the scan shift through all 16 chains (`scan-shift`,
and `scan-shift-fault` on a broken chain); the trace of every scan flop's
SCE pin back to scan_en (`check-scan-enable`, with
`check-scan-enable-fault`); the equivalence of the synthesized, placed
and final netlists with the RTL; the netlist readers on copies in which a
net takes the name of an instance (`check-netlist-names-fault`); and the
update cut, weight grant, configuration sampling, burst state, first
sample and grid search benches on the RTL, on a bad RTL, where each test
must fail on its own message (`update-cut-fault` on release 1.4,
`weight-grant-fault` and `config-sample-fault` on release 1.5, with
`framing_write` on commit 0c266b1, `burst-state-fault` and
`first-sample-fault` on release 1.6, `grid-search-fault` on a copy of
the RTL with the grid search's `has_down` line changed), and on the
final netlist (`update-cut-final`, `weight-grant-final`,
`config-sample-final`, `burst-state-final`, `first-sample-final`,
`grid-search-final`). `.ci/run` runs these steps one by one, counts
them, and prints the free disk space before and after. The fault
targets export the earlier RTL with `git archive`, so the checkout needs
the history that holds those commits.

`make signoff` builds every stage and the GDS and runs the sign-off
command, which writes its figures to `runs/signoff.csv`
(`SIGNOFF_FLAGS=` leaves the file as it is and compares the run with it),
then the project's own checks (floorplan, route, scan shift, scan
enable, equivalence, netlist names, mode switch on RTL and final
netlist, four-state reset, the six extra benches on the RTL, the bad
RTL and the synthesized and final netlists, clock insertion and
skew in both plans at ss, tt and ff) and the hand-off views, and last
the worst slew of each SRAM input bus in every mode at ss with the
command's parasitics (`make sram-pin-slew`). It runs outside CI. Other
targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`final`, `gds`, `views`, `views-paths`, `clock-report`, `route-picture`,
and the simulator targets of `tools/sim.mk`.

`build/` is a scratch folder; every result rebuilds from the committed
files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and case generator |
| `tests/` | generated cases, mode-switch, four-state reset, scan shift, update cut, weight grant, configuration sampling, burst state, first sample and grid search benches |
| `constraints/` | SDC of the modes ais, vde and shift |
| `flow/` | floorplan, power grid, scan, placement and later stages |
| `scripts/` | floorplan, route and scan chain checks, metal holes, SRAM pin slew, clock report, GDS merge, pictures |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table and records of the layout runs, mode-switch results |
| `tools/` | tool command lines, synthesis script, tool versions |
