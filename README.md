# Illampu-BF

Illampu-BF is the multibeam receive beamformer of a satellite AIS and VDE
receiver. It takes snapshots of a 4 x 8 element VHF array from the
channelizer, forms 16 x LANES beams per channel (48 at LANES = 3), steers
nulls toward ship clusters outside each beam's footprint cell, detects
bursts by energy rise and differential-phase Doppler, and sends burst
descriptors and samples to the demodulators. It is one flat block on
sky130hd (sky130_fd_sc_hd cells, nine sky130_sram_2kbyte_1rw1r_32x512_8
memories) for 115.2 MHz at ss, 1.60 V, 100 C.

![Routed layout of release 1.5, run s12 (commit e786a00), the same layout as run s14](runs/illampu_bf_route.png)

![Metal patch of release 1.5 around spare clusters 26, 29 and 32: release 1.4 on the left, the patch on the right, touched nets highlighted; layouts of run s14](runs/illampu_bf_patch.png)

![Clock tree routing, run s10 (commit 1b1df06)](runs/illampu_bf_clock.png)

Release 1.5 adds STATUS[6], which reports an engine update ended by a
plan change, as a metal-only patch of the signed-off layout of release
1.4: 15 spare cells and the high output of a tie cell, joined on met1 to
met3, with no cell added, removed, moved or resized and via3, met4, via4
and met5 unchanged (`runs/metal1.rst`). `make signoff` builds the base
layers again from release 1.4's own sources, checks that their final DEF
equals that of run s11 byte for byte, applies the patch and signs off
the result against the same locked limits with a [frozen] table.
The design is **signed off** as release 1.5 at commit e0e344f, by whole
sign-off run s15 (`runs/signoff11.rst`): `make signoff` from a clean
checkout with an empty build folder gave SIGNOFF PASS with 30 groups
passed, frozen among them, at 144.7 mW; every project check passed and
make ended with exit 0: base, floorplan, wiring, route, scan shift, scan
enable, equivalence, netlist names, mode switch (16 seeds) and update
cut bench on the RTL and the final netlist, the update cut bench on the
synthesized netlist, four-state reset, clock reports, the hand-off views
with their model comparison (within 9 ps) and read-back, the comparison
of the hand-off constraints and parasitics with sign-off (within
2.4 ps), and the patch's record tables and new paths. The base layers
were built again and equal those of run s11 byte for byte, and the final
layout equals that of run s14, which first signed off release 1.5 at
commit d73c77a with the same figures.

Release 1.4 (commit b130039, run s11, `runs/signoff10.rst`) stays signed
off and builds from its own commit. It builds the clock tree to a
transition plan, gives both synchronized resets a buffer tree and lays
1,343 spare cells into the base layers. The clock plan's insertion target
of 4.25 ns is missed by 19 ps in ais (4.269 ns, against the 4.5 ns limit,
which is met); it stands in `signoff/pending` after the attempts of
`runs/clock4.rst`, in release 1.5 as well, whose patch leaves that figure
unchanged. Release 1.3 at commit 5f36984 (design of release 1.2, run s9)
stays signed off and buildable.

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

The design of 1.1 (RTL, constraints, flow and limits) differs from that of
940bc1c, signed off by s7, only in the scripts that write and check the
hand-off views. The same holds for 1.3 against 1.2: between 5224629 and
the 1.3 commit the RTL, constraints, limits and the flow scripts up to the
final layout are unchanged, and the make recipes gain only the netlist
name check ahead of the floorplan stage and the equivalence jobs, which
writes no file of the flow. Release 1.2 changes the memory wrapper and the
clock plan of 1.1; the reason is the power analysis of the 1.1 layout
(`runs/power1.rst`).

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
`runs/runs.rst`, s9 is recorded in `runs/signoff8.rst` and s8 in
`runs/signoff7.rst`. The clock report is `scripts/clock_report.tcl` on
the final layout, with wires extracted as sign-off extracts them.

| Target | Limit | Release 1.1, s8 | Release 1.2, s9 | Release 1.3, s9 and v4 | Release 1.4, s10 and s11 | Release 1.5, s14 and s15 | State (1.5) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Setup, ais / vde / shift, ss | >= 0 ns | +0.108 / +0.565 / +5.417 ns | +0.177 / +0.633 / +5.781 ns | the same | +0.249 / +1.285 / +5.635 ns | +0.249 / +1.286 / +5.635 ns | met |
| Hold, every mode, ss / tt / ff | >= 0 ns | +0.214 / +0.103 / +0.044 ns | +0.453 / +0.179 / +0.053 ns | the same | +0.446 / +0.245 / +0.121 ns | +0.446 / +0.196 / +0.101 ns (shift at tt and ff: the new path from the held bit to the copy bit of STATUS[6]; +0.264 / +0.137 ns in 1.4) | met |
| Sustained cycles per snapshot | <= 512 | 512 | 512 | the same | the same | the same | met |
| First beat to first beam sample | <= 44 cycles | 43 | 43 | the same | the same | the same | met |
| Beam resume after a plan change | <= 4,000 cycles | 756 (bench); 687 to 740, and 1,412 to 1,451 for a switch back while settling (mode-switch test) | the same | 687 to 740, and 1,412 to 1,451 (16 seeds) | the same (16 seeds, final netlist of s10) | the same (16 seeds, final netlist of s14) | met |
| Beams after resume equal the model's | every sample | 30,304 of 30,304 | 30,304 of 30,304 | 155,152 of 155,152, with 11,686 burst descriptors (16 seeds, bursts open) | every sample (16 seeds, final netlist of s10) | every sample (16 seeds, final netlist of s14) | met |
| Shortest clk_core phase in a plan change | >= 4.34 ns | 4.340 ns | 4.340 ns | the same | the same | the same | met |
| clk_core skew, ss / tt / ff | <= 0.6 ns | 0.457 / 0.270 / 0.178 ns | 0.523 / 0.270 / 0.210 ns | the same | 0.418 / 0.293 / 0.222 ns | 0.419 / 0.293 / 0.222 ns | met |
| clk_core insertion, ss (derated latest) | <= 4.5 ns | 4.392 ns (ais), 4.368 ns (vde) | 4.441 ns (ais), 4.430 ns (vde) | the same | 4.269 ns (ais), 4.245 ns (vde); plan 4.25 ns missed by 19 ps in ais | 4.269 ns (ais), 4.245 ns (vde); plan missed by 19 ps in ais | met (4.5 ns); plan missed, pending |
| clk_core insertion, tt / ff | <= 4.5 ns | 2.393 / 1.575 ns | 2.401 / 1.581 ns | the same | 2.367 / 1.586 ns | 2.368 / 1.586 ns | met |
| Static IR drop per rail | <= 2 % | 0.70 % (VPWR), 0.48 % (VGND) | 0.43 % (VPWR), 0.41 % (VGND) | the same | 0.44 % (worst rail) | 0.44 % (worst rail) | met |
| Power, sustained workload | <= 166 mW (1.2) | 195.5 mW | 141.4 mW | the same | 144.7 mW (at most 145.6 mW, 3 % over 1.2) | 144.7 mW | met |
| Slew, capacitance, fanout | library and SDC limits | 28 of 28 items | 28 of 28 items | the same | the same | 28 of 28 items | met |
| Router DRC, deck DRC, LVS | clean | 0, clean, clean | 0, clean, clean | the same | the same | 0, clean, clean | met |
| Mutants, general / control | 85 % / 70 % | 100 % / 100 % | 100 % / 100 % | the same | the same | 100 % / 95 % | met |
| Coverage, lines / branches | 90 % | 98.7 % / 97.0 % | 98.7 % / 97.0 % | the same | the same | 98.7 % / 97.1 % | met |
| Scan shift, 16 chains | every bit through | pass (21,801 flops) | pass (21,810 flops) | the same | pass (21,810 flops, no spare flop in a chain) | pass (21,810 flops; the three registers of STATUS[6] and 18 of 1.4 outside the chains) | met |
| Equivalence of the synthesized, placed and final netlists | proved | equivalent | equivalent | the same | the same | synthesized and final netlists equivalent; the placed netlist is that of 1.4 | met |
| Outline | 3:2, <= 7 mm2 | 2,798.88 x 1,865.92 um, 5,222,486 um2 | the same | the same | the same | the same | met |
| Starting utilization (open regions) | 55 % | 54.4 % at the freeze (7698ed0); floorplan check 0.537 | floorplan check 0.541 | the same | floorplan check 0.549 | the same | met |
| Placed cells | about 90,000 | 110,016 at LANES = 3 | 109,403 at LANES = 3 | the same | 110,996 in the final netlist, 1,343 of them spare cells | 110,996 in the final netlist; 1,327 of the 1,343 spare cells left unused | 23 % over |
| Timing models against the final netlist | within 20 ps | within 11 ps (v2) | within 8 ps (v3) | within 11 ps, every port group of every model | within 9 ps, every port group of every model (s11; east_in hold 49 / 56 ps at ss in s10) | within 9 ps, every port group of every model (s14) | met |
| Hand-off SDC and SPEF against sign-off, worst setup and hold of each mode at ss and ff | within 20 ps | 90 ps at ais ss (v2) | 134 ps at ais ss (v3) | within 4.3 ps (v4) | within 3.0 ps (v5, s11) | within 2.4 ps (s14) | met |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | the same | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed, frozen included) | met |
| Metal-only patch against release 1.4 | no cell added, removed, moved or resized; via3 to met5 unchanged | | | | | 0 / 0 / 0 / 0 cells, 33 nets rerouted (frozen, s14); the 33 changed nets are the patch's (wiring check) | met |
| STATUS[6] update cut bench | passes; fails on 1.4 | | | | | passes on RTL, synthesized and final netlists; fails on 1.4 at STATUS[6] | met; sign-off's bench and gate simulation do not run it (pending, tool) |

## What is signed off and what is open

Signed off, by run s15 on commit e0e344f (release 1.5; run s14 on
d73c77a gave the same layout and figures): every group of the sign-off
command that applies to the block, frozen included, against the base
layers of release 1.4, and the project's own checks listed under
Building and testing, every one of which passed in s15. Two rows stand in
`signoff/pending`: the clock plan's insertion target of 4.25 ns, as in
release 1.4, and the update cut bench, which sign-off's bench and gate
simulation checks cannot run, since the design's bench takes at most
twelve runs and the locked bench holds all twelve; its reason starts
with 'tool:', and `make update-cut-rtl`, `update-cut-netlist` and
`update-cut-fault` stand in for it.

Signed off, by run s11 on commit b130039 (release 1.4): every group of
the sign-off command that applies to the block, the power goal of 166 mW
among them, and the project's own checks listed under Building and
testing, the hand-off read-back and the comparison of the timing models
with the netlist included. One row stands in `signoff/pending`: the clock
plan's insertion target of 4.25 ns, missed by 19 ps in ais at ss; it is a
target of the clock plan, below the 4.5 ns limit, which is met. Run s9 on
commit 5224629 signs releases 1.2 and 1.3.

The sign-off command printed the notes below in run s9, the signing run
of releases 1.2 and 1.3. Each names a limit of what its group covers; the
right column gives what the project does beside it. Run s11, the
signing run of release 1.4, printed the same notes, but the rtl group
rests 256 of 66,126 compare points on random cycles. Runs s14 and s15, the
signing runs of release 1.5, printed them too, with 256 of 66,135 points on random
cycles, a control mutant score of 95 % (one survivor, `read_en_q` of the
lane, which no reset clears), and the frozen group's note that its
except list allows the three new clock sinks.

| Group | Note of the sign-off command | Beside it |
|---|---|---|
| rtl | not a full proof: 259 of 66,126 compare points rest on 20,000 random cycles (`u_burst.u_energy.cross_i[10]` and 258 more) | `make equiv`, `equiv-place` and `equiv-final` prove the synthesized, placed and final netlists equal to the RTL (exit 0) |
| rtl, equiv | compared only with scan_en = 0 and scan_mode = 0; the 16 `scan_out` outputs not compared | the scan shift simulation passes every chain of the final netlist |
| crossings | listed with a reason, and not verified: `other/*` (the chain ends at `scan_out` in ais and vde) and `other/rst_n` | the reasons stand in `signoff/illampu_bf.toml`; no project check verifies them |
| crossings | mode shift only shifts scan chains, and was not searched | scan shift simulation |
| crossings | an input timed against a clock is taken as synchronous unless a crossing names it | the asynchronous inputs are named as crossings |
| crossings | structure only: Gray coding, pulse widths and the data's stability are left to the bench | the testbench and the mode-switch test |
| mutants | control: 110 set aside by rule, without proof, and redrawn; each changes only a RAM's idle pins, unused reads or the order of words, or scan mode | none; the set-aside mutants are not tested |
| coverage | 11 points in constant functions, or in code that constants switch off, are not counted | none |
| bench | no run toggles the clock scan_clk | scan shift simulation |
| structure | unread inputs that are listed: 2 (`apb_paddr[1:0]`, word-aligned registers) | none needed |
| slack | paths that touch the SRAM are estimates: its timing views are typical only | none; the SRAM cells carry a 10 % derate |
| electrical | 198 listed macro pins are held to the SDC's limits in place of their own; antenna diodes count as capacitance and not as fanout | none |
| exceptions | paths through the arcs disabled at `constraints/ais.sdc:20` and `vde.sdc:20` (the idle leg of the clock merge) are not timed | section 8 of the specification; the mode-switch test |
| exceptions | the false paths inside one clock at `ais.sdc:66`, `vde.sdc:66` and `shift.sdc:63` need the project's proof or assertion | proofs 1 and 2 of the specification's constraints section, with their assertions and `make check-scan-enable` |
| power | activity from a run without cell delays, so glitch power is left out; no period compared at scan_clk; SRAM power only as Liberty states it | the power figures are estimates |
| ir | static, with ideal supplies at the 308 VGND and 310 VPWR points of `power.sources` | none |
| routing | the router's checker skips some LEF58_ENCLOSURE rules; nets with a non-default rule were held to the LEF's spacing | the deck DRC is clean |
| drc | the SRAMs are black boxes; density was not checked | none |
| lvs | the SRAMs are black boxes | none |
| record | 19 figures written to `runs/signoff.csv`, not compared | none |

CI (`.ci/run`) passed on commit e0e344f, the release commit of 1.5,
with 23 of 23 steps in 27 minutes, in a fresh clone with an
empty HOME. It passed on commit 505c25a, which adds to d73c77a only the
floorplan checks' prerequisite on the SRAM LEF, with 22 of 22 steps in
31 minutes, and again on c02bbfb (records only) with 22 of 22, after a
CI run on that commit had failed in every step for a full disk on the
machine:
the base layers of release 1.4 built again and checked against run s11,
the patch, the wiring check with its fault cases, and the update cut
bench among them. Its first run on d73c77a failed at `check-floorplan`
and `check-floorplan-fault`, which reached the LEF before any stage had
made it, and was stopped there. CI passed on commit
b130039, the release commit of 1.4, with
16 of 16 steps in 20 minutes, in a fresh clone with an empty HOME. It
passed on commit b293e92, the record commit of the first build of 1.4
(design of 1b1df06), with 16 of 16 steps in 17 minutes, and on commit
5f36984 for release 1.3, in a fresh clone with an empty HOME: 16 steps
passed, none failed, in 19 minutes. It passed on 29858ce, which adds only
the run record to 5224629, and on 0a6a4fb for release 1.1, with 15 steps
each time.

Known weaknesses of release 1.5, each within its limit, with the figures
of run s14 unless another run is named. What release 1.4 closed is listed
under Releases; the open items stand in the paragraphs above.

- The metal patch of release 1.5 is routed with every other net held
  as fixed shapes, so its nets take what tracks are left: the leaf of the
  update cut flag grew from 133 to 391 um, its sinks now arrive 69 to
  82 ps later at ss, and the flag's step enable from 37 to 188 um
  (`runs/metal1.rst`). In shift mode, where every clock is scan_clk, the
  new path from the held bit to the copy bit of STATUS[6] joins two
  flip-flops 9 um apart across the core and APB leaves, whose edges stand
  0.202 ns apart at ff: it is the block's worst hold in shift mode at tt
  (+0.196 ns) and ff (+0.101 ns), where release 1.4 read +0.264 and
  +0.137 ns (`runs/metal1.rst`, section 5).
- The three registers of STATUS[6] are spare flip-flops without scan, so
  21 functional flops stand outside the 16 chains (18 in release 1.4,
  those of the clock multiplexer and the reset synchronizers), and a
  stuck-at fault in the new logic is not reached by the scan patterns.
- Sign-off's bench and gate simulation checks do not run the update cut
  bench (`signoff/pending`); the project's targets run it on the RTL, the
  synthesized and the final netlists in zero delay, from an unknown
  start, not from the random starts that sign-off's gate simulation uses.
- The memory view charges its energy on every clock edge of a port,
  selected or not, so most of the 54 mW saved by the port gates rests on
  the typical-only view. The power of a real macro whose clock stops is
  not modelled (`runs/power2.rst`).
- The worst setup path, +0.249 ns in ais at ss, starts at
  `u_engine.u_spectrum.hess_vv[39]`, whose sdfxtp_4 drives 41 loads
  (190 fF) at 0.844 ns of slew and 1.360 ns from clock to Q, and ends at
  `u_engine.newton_shift[3]`. Its launch comes from tap 31 behind the
  engine's clock gate (4.278 ns) and its capture from tap 18 on the free
  trunk (3.712 ns), so the skew between them takes 0.57 ns of the period
  from it. In s9 the worst path started at `dmd_ready` and ended at
  `u_egress.dmd_data[0]` with +0.177 ns.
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
  corner, by up to 2.4 ps (4.3 ps in run v4). The flow's own stage
  reports still extract with the router's extractor, which reads the
  worst setup of ais at ss about 200 ps worse than sign-off: the patch's
  finishing stage read +0.046 ns where sign-off read +0.249 ns (+0.055
  against +0.177 ns in run s9).
- In the mode-switch test a plan change can cut an engine cell write only
  with the west feed paused and the egress drained, since a close with
  the egress FIFO full stalls the weight writer until the flush. The test
  sets that up by holding `dmd_plan_ack`. Which cell was cut, and where,
  shows at no port or register. From release 1.5, STATUS[6] reads 1 from
  a plan change that ends an update until the next update completes, but
  it lags the core by up to 200 core cycles as the other status bits do
  and raises no interrupt, so software polls it after each plan change.
- The ID register has no revision field, so software cannot tell release
  1.5 from release 1.4 by reading it, and STATUS[6] reads 0 on 1.4 as an
  unlisted field does. ID is made of constants in the cells of the base
  layers, and a revision field that later metal-only releases can step
  needs tie cells laid in the base layers for it, so it waits for a
  base-layer release (integration notes, section 8.2).
- In the mode-switch test no word is offered while the old clock stops,
  because the plan outputs change only after the held word is taken, so
  the hold rule is checked at every edge but never across a clock stop.
  The rule that a descriptor is taken once a sample two passes later is
  taken is the test's own, from the egress queue order. AIS channel 1
  closes bursts on only 4 or 5 cells in seeds 4, 14 and 15.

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
compares them on each signing layout: in runs s14 and s15 (release 1.5) every port
group of every model agreed with the final netlist within 9 ps, and `make
views-paths` found the hand-off constraints and parasitics within 2.4 ps
of sign-off's reading in every mode at ss and ff (`runs/signoff11.rst`);
run s11 gave 9 ps and 3.0 ps for release 1.4 (`runs/signoff10.rst`).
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
outline is kept.

## Building and testing

The project needs the installed tools listed in `tools/README.rst`, the
sky130A kit under `$PDK_ROOT`, and the `signoff` command, which is the
project's sign-off. All tool command lines live in `tools/`.

The test command, which CI runs, is

    make ci

Release 1.5 is a metal-only patch of the layout of release 1.4
(`runs/metal1.rst`). `make ci` runs `signoff run signoff/illampu_bf.toml
--only lock,design,bench,coverage,mutants`, then builds the base layers
again from the sources of release 1.4 (commit b130039, `make base`) and
checks that their final DEF equals that of run s11 byte for byte (`make
base-check`). On the base's placed design it runs the floorplan check,
which also holds the pins to the pin order and is seen to fail on
spoiled copies of it (`check-floorplan-fault`), and `signoff run --early`.
It then applies the patch (`make final`) and runs the wiring check
(`scripts/check_wiring.py`: the nets whose wiring changed between the
base and the final DEF are exactly those that the patch touches, the
connections are the base's with the patch applied, and cells and supply
nets are unchanged), with its fault cases (`check-wiring-fault`); the
route check (`scripts/check_route.py`: router DRC, antennas, open nets
and supplies, and negative slack that `signoff/pending` does not list),
with `check-route-fault`; the scan shift through all 16 chains
(`scan-shift`, and `scan-shift-fault` on a broken chain); the trace of
every scan flop's SCE pin back to scan_en (`check-scan-enable`, with
`check-scan-enable-fault`); the equivalence of the synthesized and final
netlists with the RTL; the netlist readers on copies in which a net
takes the name of an instance (`check-netlist-names-fault`); and the
update cut bench on the RTL and the final netlist, with its run on the
RTL of release 1.4, which must fail (`update-cut-rtl`, `update-cut-final`,
`update-cut-fault`); last it writes the patch's record tables (`make
patch-record`). `.ci/run` runs these steps one by one, counts them, and
prints the free disk space before and after. A shallow checkout fetches the history that holds commit b130039.

`make signoff` builds the base layers, the patch and the GDS and runs the
sign-off command, which writes its figures to `runs/signoff.csv`
(`SIGNOFF_FLAGS=` leaves the file as it is and compares the run with it),
then the project's own checks (base, floorplan, wiring, route, scan
shift, scan enable, equivalence, netlist names, mode switch on RTL and
final netlist, update cut bench on RTL, synthesized and final netlists,
four-state reset, clock insertion and skew in both plans at ss, tt and ff
with the patched leaves before and after) and the hand-off views, and
last the patch's record tables and the worst paths into its registers in
every mode at ss, tt and ff with the command's parasitics (`make
patch-record`, `patch-paths`; `runs/metal1.rst`). It runs outside CI.
Other targets: `make synth`, `base`, `final`, `gds`, `views`,
`views-paths`, `clock-report`, `route-picture`, `patch-picture`, and the
simulator targets of `tools/sim.mk`. With `BASE_COMMIT=` the flow builds
every stage from this checkout instead (`floorplan`, `place`, `cts`,
`route`, `eco`), as the releases up to 1.4 did.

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
