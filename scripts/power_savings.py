#!/usr/bin/env python3
# ============================================================================
# power_savings.py : bank activity and clock gating savings
# ============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from power_breakdown import (FLOP_CELL, MEMORY_PREFIX, Netlist, base_cell, cell_class,
                             fail, read_instances, walk, GATE_CELL)

TOP = "illampu_bf_tb.dut."

# An added gate costs what the AIS leg gate draws with its clock always
# running, and is charged in full whatever its enable does.
GATE_COST_CELL = "u_clkrst.u_plan_mux.u_gate_a.u_gate"

# ---------------------------------------------------------------- banks
# name, flop pattern, counters and the number of equal parts that share
# them (entries or words, each of which would get its own gate). A counter
# is a unit path and an enable name; several are summed.
LANES = r"u_sequencer\.g_lane\[\d+\]\.u_lane\."
BANKS = [
    ("Egress FIFO entries", r"u_egress\.storage\b",
     [("u_egress", "first"), ("u_egress", "second")], 32),
    ("Egress output register", r"u_egress\.dmd_data\b", [("u_egress", "output")], 1),
    ("Egress skid word", r"u_egress\.skid_word\b", [("u_egress", "skid_fill")], 1),

    ("Burst prefetch words", r"u_burst\.bank_words\b", [("u_burst", "fetch_return")], 6),
    ("Burst stage 1", r"u_burst\.s1_(chan|cell|stamp|data|state)\b", [("u_burst", "stage1")], 1),
    ("Burst stages 2 and 3", r"u_burst\.s[23]_(chan|cell|stamp|data|state|threshold|weights_valid)\b",
     [("u_burst", "stage2"), ("u_burst", "stage3")], 2),
    ("Burst phase pipeline", r"u_burst\.u_phase\.", [("u_burst", "stage2")], 1),
    ("Burst energy pipeline", r"u_burst\.u_energy\.", [("u_burst", "stage2")], 1),
    ("Burst phase wait stages", r"u_burst\.pending\b", [("u_burst", "stage3")], 1),
    ("Burst descriptor fields", r"u_burst\.descriptor_(chan|cell|start|stamp|doppler|noise|energy)\b",
     [("u_burst", "descriptor")], 1),
    ("Burst state write-back", r"u_burst\.write_(data|address)\b", [("u_burst", "state_write")], 1),
    ("Burst descriptor counter", r"u_burst\.descriptor_(count|full)\b", [("u_burst", "descriptor_count")], 1),
    ("Burst state read capture", r"u_burst\.u_state\.rdata1\b", [("u_burst.u_state", "port1")], 1),

    ("Ingress slot table", r"u_ingress\.slot_(chan|stamp)\b", [("u_ingress", "begin_snapshot")], 16),
    ("Ingress time stamp and snapshot counters", r"u_ingress\.(stamp_count|snapshot_count|snapshot_low_full)\b",
     [("u_ingress", "end_snapshot")], 1),
    ("Window read capture", r"u_ingress\.u_window\.rdata1\b", [("u_ingress.u_window", "port1")], 1),

    ("Spine head sample", r"u_sequencer\.sample_(first|last|data)_s0\b", [("u_sequencer", "sample_s0")], 1),
    ("Spine head weight write", r"u_sequencer\.write_(all|lane|addr|data)_w0\b",
     [("u_sequencer", "write_w0")], 1),
    ("Spine group sample copy", r"u_sequencer\.sample_(first|last|data)_s1\b", [("u_sequencer", "sample_s1")], 1),
    ("Spine group read address", r"u_sequencer\.read_addr_a1\b", [("u_sequencer", "read_a1")], 1),
    ("Spine group weight write", r"u_sequencer\.write_(all|lane|addr|data)_w1\b",
     [("u_sequencer", "write_w1")], 1),
    ("Window read pipeline", r"u_sequencer\.window_(first|last|weight)_d[12]\b", [("u_sequencer", "issue")], 1),
    ("Pass tags", r"u_sequencer\.(meta|beam)_(pass|chan|stamp)\b",
     [("u_sequencer", "meta_load"), ("u_sequencer", "beam_load")], 2),
    ("Lane sample copies (3 lanes)", LANES + r"sample_(first|last|data)_q\b",
     [(f"u_sequencer.g_lane[{lane}].u_lane", "sample") for lane in range(3)], 1),
    ("Lane read addresses (3 lanes)", LANES + r"read_addr_q\b",
     [(f"u_sequencer.g_lane[{lane}].u_lane", "read") for lane in range(3)], 1),
    ("Lane weight writes (3 lanes)", LANES + r"write_(addr|data)_q\b",
     [(f"u_sequencer.g_lane[{lane}].u_lane", "write") for lane in range(3)], 1),
    ("Lane beam shift and bias (3 lanes)", LANES + r"(shift_q|bias)\b",
     [(f"u_sequencer.g_lane[{lane}].u_lane", "shift_change") for lane in range(3)], 1),
    ("Weight read capture (3 lanes)", LANES + r"u_weights\.rdata1\b",
     [(f"u_sequencer.g_lane[{lane}].u_lane.u_weights", "port1") for lane in range(3)], 1),

    ("Covariance capture files", r"u_covariance\.capture\b", [("u_covariance", "capture")], 64),
    ("Covariance read capture (4 memories)", r"u_covariance\.g_bank\[\d\]\.u_\w+\.rdata1\b",
     [(f"u_covariance.g_bank[{bank}].u_{part}", "port1") for bank in range(2) for part in ("real", "imaginary")], 1),

    ("Engine configuration copies", r"u_engine\.config_", [("u_engine", "config_change")], 1),
    ("Engine weight writer and commands",
     r"u_engine\.(command_|weight_(data|cell|element|pending|request|write)\b|writer_|cmd_(rdata|done)|debug_)",
     [("u_engine", "writer"), ("u_engine", "command")], 1),
    ("Engine valid cells", r"u_engine\.weights_valid\b", [("u_engine", "valid_change")], 1),
    ("Engine update registers on the core clock", r"u_engine\.", [("u_engine", "gate_open")], 1),

    ("Engine datapath (own gate)", "gate:u_engine.u_datapath_gate.u_gate", [("u_engine", "gate_open")], 1),
    ("Covariance datapath (own gate)", "gate:u_covariance.u_gate.u_gate", [("u_covariance", "gate_open")], 1),
    ("Ingress input register (own gate)", "gate:u_ingress.u_input_gate.u_gate", [("u_ingress", "accept")], 1),
] + [
    (f"Lane {lane} datapath (own gate)", f"gate:u_sequencer.g_lane[{lane}].u_lane.u_gate.u_gate",
     [(f"u_sequencer.g_lane[{lane}].u_lane", "gate_open")], 1) for lane in range(3)
] + [

    ("Configuration copy, core side", r"u_regs\.u_config\.destination_data\b",
     [("u_regs.u_config.destination", "capture")], 1),
    ("Configuration word, APB side", r"u_regs\.u_config\.held\b", [("u_regs.u_config.source", "source_start")], 1),
    ("Status word, core side", r"u_regs\.u_status\.held\b", [("u_regs.u_status.source", "source_start")], 1),
    ("Status copy, APB side", r"u_regs\.u_status\.destination_data\b",
     [("u_regs.u_status.destination", "capture")], 1),
    ("APB register file",
     r"u_regs\.(ctrl_|cov_|grid_|detect_level|merge_limit|residual_floor|newton_limit|beam_shift|rise_shift"
     r"|noise_shift|hangover|burst_floor|noise_init|weight_cell|weight_element|debug_addr|irq_enable)",
     [("u_regs", "apb_write")], 1),
    ("APB read data", r"u_regs\.apb_prdata\b", [("u_regs", "apb_respond")], 1),
    ("Interrupt history", r"u_regs\.last_", [("u_regs", "status_update")], 1),
    ("Command words, APB side", r"u_regs\.u_command\.(held_|debug_(re|im)\b)",
     [("u_regs.u_command.apb", "start"), ("u_regs.u_command.apb", "finish")], 2),
    ("Command words, core side", r"u_regs\.u_command\.(cmd_(kind|addr|data)|hold_(re|im))\b",
     [("u_regs.u_command.core", "accept"), ("u_regs.u_command.core", "debug_hold")], 2),
]

# Memory ports and the enables that select them.
MEMORIES = [
    ("Window", "u_ingress.u_window"),
    ("Covariance 0 real", "u_covariance.g_bank[0].u_real"),
    ("Covariance 0 imaginary", "u_covariance.g_bank[0].u_imaginary"),
    ("Covariance 1 real", "u_covariance.g_bank[1].u_real"),
    ("Covariance 1 imaginary", "u_covariance.g_bank[1].u_imaginary"),
    ("Weight 0", "u_sequencer.g_lane[0].u_lane.u_weights"),
    ("Weight 1", "u_sequencer.g_lane[1].u_lane.u_weights"),
    ("Weight 2", "u_sequencer.g_lane[2].u_lane.u_weights"),
    ("Burst state", "u_burst.u_state"),
]

# The counters of the crossings and the command unit carry a side in their name.
COUNTER_ALIASES = {
    "u_regs.u_config.source": "u_regs.u_config.u_power_source",
    "u_regs.u_config.destination": "u_regs.u_config.u_power_destination",
    "u_regs.u_status.source": "u_regs.u_status.u_power_source",
    "u_regs.u_status.destination": "u_regs.u_status.u_power_destination",
    "u_regs.u_command.apb": "u_regs.u_command.u_power_apb",
    "u_regs.u_command.core": "u_regs.u_command.u_power_core",
}


# ---------------------------------------------------------------- activity log
class Activity:
    def __init__(self, path):
        self.names = {}
        self.series = collections.defaultdict(list)
        self.figures = {}
        passed = False
        with open(path) as log:
            for line in log:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "POWER_NAMES" and len(fields) == 3:
                    self.names[fields[1]] = fields[2].split(",")
                elif fields[0] == "POWER":
                    time, counter = float(fields[1]), fields[2]
                    values = [int(value) for value in fields[3:]]
                    self.series[counter].append((time, values))
                elif fields[0] == "FIGURE" and len(fields) == 3:
                    self.figures[fields[1]] = float(fields[2])
                elif line.startswith("BENCH PASS"):
                    passed = True
        if not passed:
            fail(f"{path}: no BENCH PASS line")
        if not self.series:
            fail(f"{path}: no counter lines")
        for counter, points in self.series.items():
            if counter not in self.names:
                fail(f"{path}: counter {counter} has no names")
            if any(len(values) != len(self.names[counter]) + 1 for _time, values in points):
                fail(f"{path}: counter {counter} has lines of the wrong length")
            points.sort()
        self.end = max(points[-1][0] for points in self.series.values())

    def at(self, counter, time):
        """cumulative counts at a time, linear between two dumps"""
        points = self.series[counter]
        if time <= points[0][0]:
            return [value * time / points[0][0] for value in points[0][1]]
        for (t0, v0), (t1, v1) in zip(points, points[1:]):
            if t0 <= time <= t1:
                share = (time - t0) / (t1 - t0) if t1 > t0 else 0.0
                return [a + (b - a) * share for a, b in zip(v0, v1)]
        return list(points[-1][1])

    def fraction(self, pairs, window, parts):
        """share of clock cycles in which the enables load, for one part"""
        start, end = window
        loads = 0.0
        cycles = 0.0
        for unit, name in pairs:
            counter = TOP + COUNTER_ALIASES.get(unit, unit + ".u_power")
            if counter not in self.names:
                fail(f"no counter {counter} in the activity log")
            if name not in self.names[counter]:
                fail(f"counter {counter} has no enable {name}")
            index = self.names[counter].index(name) + 1
            first = self.at(counter, start)
            last = self.at(counter, end)
            loads += last[index] - first[index]
            cycles += last[0] - first[0]
        if cycles <= 0:
            fail(f"no cycles for {pairs} in the window {window}")
        # Summed enables of one bank share its cycles, since they count on one clock.
        cycles /= len(pairs)
        return min(1.0, loads / cycles / parts)


# ---------------------------------------------------------------- clock tree shares
def leaf_shares(netlist, power):
    """each clock sink's share of the buffer that drives it"""
    share = {}
    for name, pins in netlist.pins.items():
        cell = netlist.cell[name]
        for pin in ("CLK", "clk0", "clk1"):
            if pin not in pins:
                continue
            if pin == "CLK" and not FLOP_CELL.match(base_cell(cell)):
                continue
            net = pins[pin]
            driver = netlist.driver.get(net)
            if not driver:
                continue
            loads = netlist.loads.get(net, [])
            share[(name, pin)] = power.get(driver[0], 0.0) / max(1, len(loads))
    return share


def gated_flops(netlist):
    """the functional clock gate above each flop, if any"""
    owner = {}
    for name, cell in netlist.cell.items():
        if not GATE_CELL.match(base_cell(cell)) or name.startswith("u_clkrst."):
            continue
        _buffers, _gates, sinks, _others = walk(netlist, netlist.pins[name]["GCLK"])
        for sink, pin in sinks:
            if pin == "CLK":
                owner[sink] = name
    return owner


def mw(watts):
    return watts * 1e3


def main():
    parser = argparse.ArgumentParser(description="Bank activity and the savings of clock gates.")
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--activity", required=True, help="log of the workload run with the counters")
    parser.add_argument("--annotated", help="activity.tcl of the sign-off power run, to compare with")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    activity = Activity(args.activity)
    netlist = Netlist(args.netlist)
    power = {row[0]: row[5] for row in rows}
    leakage = {row[0]: row[4] for row in rows}
    internal = {row[0]: row[2] for row in rows}
    shares = leaf_shares(netlist, power)
    owner = gated_flops(netlist)
    if GATE_COST_CELL not in power:
        fail(f"no {GATE_COST_CELL} in the table")
    gate_cost = power[GATE_COST_CELL]
    apb_sinks = walk(netlist, netlist.output("u_clkrst.u_apb_scan_mux.u_mux"))[2]
    apb_flops = {name for name, pin in apb_sinks if pin == "CLK"}

    if "stream_start_ns" not in activity.figures or "stream_end_ns" not in activity.figures:
        fail("the activity log has no stream window figures")
    windows = {
        "run": (0.0, activity.end),
        "stream": (activity.figures["stream_start_ns"], activity.figures["stream_end_ns"]),
    }
    gate_duty = {
        "u_covariance.u_gate.u_gate": [("u_covariance", "gate_open")],
        "u_engine.u_datapath_gate.u_gate": [("u_engine", "gate_open")],
        "u_ingress.u_input_gate.u_gate": [("u_ingress", "accept")],
    }
    for lane in range(3):
        gate_duty[f"u_sequencer.g_lane[{lane}].u_lane.u_gate.u_gate"] = [
            (f"u_sequencer.g_lane[{lane}].u_lane", "gate_open")]

    # ---------------------------------------------------------------- flops to banks
    flops = [row for row in rows if cell_class(row[0], row[1]) == "flop"]
    taken = {}
    for name, pattern, _pairs, _parts in BANKS:
        regex = None if pattern.startswith("gate:") else re.compile(pattern)
        for row in flops:
            instance = row[0]
            if instance in taken:
                continue
            if regex is None:
                if owner.get(instance) == pattern[5:]:
                    taken[instance] = name
                continue
            # The engine's last bank takes only what its datapath gate does not clock.
            if name.startswith("Engine update") and instance in owner:
                continue
            if regex.match(instance):
                taken[instance] = name

    results = []
    for name, pattern, pairs, parts in BANKS:
        members = [row[0] for row in flops if taken.get(row[0]) == name]
        if not members:
            fail(f"bank {name} matches no flop")
        gates = {owner.get(member) for member in members}
        if len(gates) != 1:
            fail(f"bank {name} spans clock gates {sorted(g or 'none' for g in gates)}")
        gate = gates.pop()
        flop_power = sum(power[m] for m in members)
        flop_leak = sum(leakage[m] for m in members)
        tree = sum(shares.get((m, "CLK"), 0.0) for m in members)
        active = {window: activity.fraction(pairs, span, parts) for window, span in windows.items()}
        duty = {window: (activity.fraction(gate_duty[gate], span, 1) if gate else 1.0)
                for window, span in windows.items()}
        own_gate = pattern.startswith("gate:")
        added = 0 if own_gate else parts * (3 if "3 lanes" in name else 4 if "4 memories" in name else 1)
        saving = {}
        for window in windows:
            used = min(1.0, active[window] / duty[window]) if duty[window] > 0 else 1.0
            saving[window] = 0.0 if own_gate else \
                (flop_power - flop_leak + tree) * (1.0 - used) - added * gate_cost
        sides = {member in apb_flops for member in members}
        if len(sides) != 1:
            fail(f"bank {name} spans the core and APB clocks")
        clock = "APB" if sides.pop() else gate_label(gate)
        results.append(dict(kind="bank", name=name, count=len(members), gate=gate, clock=clock, flops=flop_power,
                            tree=tree, active=active, duty=duty, saving=saving, parts=parts, added=added,
                            own_gate=own_gate, enables=" + ".join(n for _u, n in pairs)))

    # ---------------------------------------------------------------- memory ports
    for title, path in MEMORIES:
        macro = path + ".u_macro"
        if macro not in power:
            fail(f"no memory {macro} in the table")
        for port, enable, pin in ((0, "port0", "clk0"), (1, "port1", "clk1")):
            # Both clock pins of the view draw the same power whatever the port does.
            port_power = internal[macro] / 2
            tree = shares.get((macro, pin), 0.0)
            active = {window: activity.fraction([(path, enable)], span, 1) for window, span in windows.items()}
            writes = {window: activity.fraction([(path, "write0")], span, 1) for window, span in windows.items()}
            saving = {window: (port_power + tree) * (1.0 - active[window]) - gate_cost for window in windows}
            results.append(dict(kind="port", name=f"{title} port {port}", count=0, gate=None, clock="core",
                                flops=port_power,
                                tree=tree, active=active, writes=writes if port == 0 else None, added=1,
                                own_gate=False,
                                duty={w: 1.0 for w in windows}, saving=saving, parts=1, enables=enable))

    # ---------------------------------------------------------------- activity table
    print("# ---------------------------------------------------------------- activity")
    print(f"window run:    0 to {windows['run'][1]:.0f} ns, the whole workload run (as annotated for power)")
    print(f"window stream: {windows['stream'][0]:.0f} to {windows['stream'][1]:.0f} ns, the sustained stream")
    print()
    print(f"{'Bank or memory port':44s} {'Flops':>6s} {'Parts':>5s} {'Clock':>10s} {'Run':>7s} {'Stream':>7s}  Enable")
    for result in results:
        print(f"{result['name']:44s} {result['count'] or '':>6} {result['parts']:5d} "
              f"{result['clock']:>10s} {result['active']['run']:7.2%} {result['active']['stream']:7.2%}"
              f"  {result['enables']}")
    print()
    print(f"{'Memory':28s} {'Writes run':>10s} {'Writes stream':>13s}")
    for result in results:
        if result.get("writes"):
            print(f"{result['name'].replace(' port 0', ''):28s} {result['writes']['run']:10.2%} "
                  f"{result['writes']['stream']:13.2%}")
    print()

    unassigned = [row for row in flops if row[0] not in taken]
    print(f"flops in no bank: {len(unassigned)}, {mw(sum(r[5] for r in unassigned)):.2f} mW")
    by_unit = collections.Counter()
    for row in unassigned:
        by_unit[row[0].split(".", 1)[0]] += row[5]
    print("    " + ", ".join(f"{unit} {mw(value):.2f}" for unit, value in by_unit.most_common()))
    print()

    if args.annotated:
        compare_annotated(args.annotated, results)

    # ---------------------------------------------------------------- savings
    print("# ---------------------------------------------------------------- savings, ranked on the stream")
    print(f"{'Rank':>4s} {'Bank or memory port':44s} {'Own mW':>7s} {'Tree mW':>7s} {'Gates':>5s} {'Used':>7s} "
          f"{'Save mW':>8s} {'Run save':>8s}")
    total = collections.Counter()
    ranked = [r for r in results if not r["own_gate"]]
    for rank, result in enumerate(sorted(ranked, key=lambda r: -r["saving"]["stream"]), start=1):
        used = result["active"]["stream"] / result["duty"]["stream"] if result["duty"]["stream"] else 1.0
        print(f"{rank:4d} {result['name']:44s} {mw(result['flops']):7.2f} {mw(result['tree']):7.2f} "
              f"{result['added']:5d} {min(1.0, used):7.2%} {mw(result['saving']['stream']):8.2f} "
              f"{mw(result['saving']['run']):8.2f}")
        for window in windows:
            total[window] += max(0.0, result["saving"][window])
    print(f"{'':4s} {'total of the positive savings':44s} {'':7s} {'':7s} {'':5s} {'':7s} "
          f"{mw(total['stream']):8.2f} {mw(total['run']):8.2f}")
    print(f"Used is the share of the present clock cycles in which the bank loads or the port is selected;")
    print(f"under an existing gate that is the activity over the gate's duty. Each added gate costs "
          f"{mw(gate_cost) * 1e3:.0f} uW.")


def gate_label(gate):
    if not gate:
        return "core"
    return {
        "u_covariance.u_gate.u_gate": "covariance",
        "u_engine.u_datapath_gate.u_gate": "engine",
        "u_ingress.u_input_gate.u_gate": "ingress",
    }.get(gate, re.sub(r"u_sequencer\.g_lane\[(\d)\]\.u_lane\.u_gate\.u_gate", r"lane \1", gate))


def compare_annotated(path, results):
    """memory selects of the whole run against the activity that power was computed with"""
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((\S+)\.u_macro\.(csb[01])\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                duty[(name, match.group(2))] = 1.0 - float(match.group(4))
    print("# ---------------------------------------------------------------- against the annotated activity")
    print(f"{'Memory port':36s} {'Here':>7s} {'Annotated':>9s}")
    checked = 0
    for title, path_name in MEMORIES:
        for port in (0, 1):
            key = (path_name, f"csb{port}")
            if key not in duty:
                fail(f"{path}: no activity for {path_name}.u_macro.csb{port}")
            here = next(r for r in results if r["name"] == f"{title} port {port}")["active"]["run"]
            print(f"{title + ' port ' + str(port):36s} {here:7.2%} {duty[key]:9.2%}")
            if abs(here - duty[key]) > 0.001:
                fail(f"{title} port {port}: {here:.4f} here, {duty[key]:.4f} annotated")
            checked += 1
    print(f"check: {checked} memory selects within 0.1 % of the annotated activity over the whole run")
    print()


if __name__ == "__main__":
    main()
