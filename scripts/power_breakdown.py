#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power by class and unit, clock gates and branches
# ============================================================================

import argparse
import collections
import json
import re
import sys
import tomllib

from netlist_names import NetlistNameError, check_text

KIT_PREFIX = "sky130_fd_sc_hd__"
MEMORY_PREFIX = "sky130_sram_"
FLOP_CELL = re.compile(r"^(s?e?df|dfb)")
CLOCK_CELL = re.compile(r"^(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+)_\d+$")
GATE_CELL = re.compile(r"^s?dlclkp_\d+$")
TREE_NAME = re.compile(r"^(clkbuf_|clknet_|clock_|(clk_ais|clk_vde|scan_clk)_|apb_clock_)")
PHYSICAL_ONLY = re.compile(r"^(decap|fill|tapvpwrvgnd)_\d+$")
CLOCK_MUX_NAMES = ("u_clkrst.u_plan_mux.u_merge", "u_clkrst.u_apb_scan_mux.u_mux")

CLASSES = ("memory", "flop", "clock", "other")
CLASS_TITLES = {
    "memory": "Memories (memory view)",
    "flop":   "Flip-flops",
    "clock":  "Clock tree buffers and gates",
    "other":  "Other cells",
}

TOLERANCE_MW = 1e-6


def fail(text):
    print("FAIL " + text)
    sys.exit(1)


def base_cell(cell):
    return cell[len(KIT_PREFIX):] if cell.startswith(KIT_PREFIX) else cell


def cell_class(instance, cell):
    """memory, flop, clock or other, from the cell and the instance name"""
    if cell.startswith(MEMORY_PREFIX):
        return "memory"
    base = base_cell(cell)
    if FLOP_CELL.match(base):
        return "flop"
    if GATE_CELL.match(base):
        return "clock"
    if CLOCK_CELL.match(base) and TREE_NAME.match(instance):
        return "clock"
    if instance in CLOCK_MUX_NAMES:
        return "clock"
    return "other"


def unit_of(instance):
    head = instance.split(".", 1)[0]
    return head if head.startswith("u_") and "." in instance else "(top)"


def register_of(instance):
    """register name of a flop instance: the RTL name without bit and suffix"""
    name = instance.split("$", 1)[0]
    while True:
        shorter = re.sub(r"\[\d+\]$", "", name)
        if shorter == name:
            return name
        name = shorter


# ---------------------------------------------------------------- instances
def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            fail(f"{path}: header {header}, expected {wanted}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed power {fields[2:]}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


# ---------------------------------------------------------------- netlist
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{},]+|\{[^}]*\})?\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
CLOCK_SINK_PINS = {"CLK", "clk0", "clk1"}


class Netlist:
    def __init__(self, path):
        self.cell = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        with open(path) as source:
            text = source.read()
        try:
            check_text(text, path)
        except NetlistNameError as error:
            fail(str(error))
        body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "inout", "wire",
                                                      "endmodule", "assign", "//")):
                continue
            match = STATEMENT.match(statement)
            if not match:
                continue
            cell, name, ports = match.groups()
            name = name.lstrip("\\").strip()
            pins = {}
            for pin, net in CONNECTION.findall(ports):
                net = net.strip().lstrip("\\").strip() if net else ""
                if net and not net.startswith("{"):
                    pins[pin] = net
            self.cell[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cell:
            fail(f"{path}: no instances read")

    def output(self, name):
        for pin, net in self.pins[name].items():
            if pin in OUTPUT_PINS:
                return net
        return None


def passes_clock(netlist, name, pin):
    """a cell that carries the clock from this input pin to its output"""
    base = base_cell(netlist.cell[name])
    if GATE_CELL.match(base):
        return pin == "CLK"
    if re.match(r"^(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|dlygate4sd\d|dlymetal6s\ds)_\d+$", base):
        return pin == "A"
    if name in CLOCK_MUX_NAMES:
        return True
    return False


def walk(netlist, net, stop_at_gates=True):
    """cells and sinks below a clock net, down to flop and memory clock pins"""
    buffers = []
    gates = []
    sinks = []
    others = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cell[name]
            if pin in CLOCK_SINK_PINS and (FLOP_CELL.match(base_cell(cell)) or cell.startswith(MEMORY_PREFIX)):
                sinks.append((name, pin))
            elif passes_clock(netlist, name, pin):
                if GATE_CELL.match(base_cell(cell)) and stop_at_gates:
                    gates.append(name)
                    continue
                buffers.append(name)
                out = netlist.output(name)
                if out:
                    pending.append(out)
            else:
                others.append((name, pin))
    return buffers, gates, sinks, others


# ---------------------------------------------------------------- reports
def mw(watts):
    return watts * 1e3


def memory_figures(path, rows):
    """the fixed power per memory that the limits add to the memory view"""
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        fail(f"{path}: no [power] macro_mw")
    counts = collections.Counter(row[1] for row in rows if row[1].startswith(MEMORY_PREFIX))
    for cell in counts:
        if cell not in figures:
            fail(f"{path}: no macro_mw for {cell}")
    return {cell: (count, float(figures[cell])) for cell, count in counts.items()}


def print_classes(rows, memories):
    power = collections.Counter()
    count = collections.Counter()
    for instance, cell, _internal, _switching, _leakage, total in rows:
        kind = cell_class(instance, cell)
        power[kind] += total
        count[kind] += 1
    total = sum(row[5] for row in rows)
    classes = sum(power.values())
    if abs(mw(classes) - mw(total)) > TOLERANCE_MW:
        fail(f"classes sum to {mw(classes):.6f} mW, instances to {mw(total):.6f} mW")

    print("# ---------------------------------------------------------------- by class")
    print(f"{'Class':34s} {'Cells':>8s} {'mW':>8s} {'Share':>7s}")
    for kind in CLASSES:
        print(f"{CLASS_TITLES[kind]:34s} {count[kind]:8d} {mw(power[kind]):8.2f} {power[kind] / total:7.1%}")
    print(f"{'Instances total':34s} {len(rows):8d} {mw(total):8.2f}")
    extra = 0.0
    for cell, (count, each) in sorted(memories.items()):
        print(f"{'Memory arrays, ' + f'{each:g} mW each':34s} {count:8d} {count * each:8.2f}")
        extra += count * each
    print(f"{'Block total':34s} {'':8s} {mw(total) + extra:8.2f}")
    print("check: classes sum to the instances' total within 1 nW")
    print()
    return power, mw(total) + extra, extra


def print_units(rows):
    flops = collections.Counter()
    flop_power = collections.Counter()
    logic_power = collections.Counter()
    memory_power = collections.Counter()
    clock_power = 0.0
    for instance, cell, _internal, _switching, _leakage, total in rows:
        kind = cell_class(instance, cell)
        if kind == "clock":
            clock_power += total
            continue
        unit = unit_of(instance)
        if kind == "flop":
            flops[unit] += 1
            flop_power[unit] += total
        elif kind == "memory":
            memory_power[unit] += total
        else:
            logic_power[unit] += total
    units = sorted(set(flops) | set(logic_power) | set(memory_power),
                   key=lambda unit: -(flop_power[unit] + logic_power[unit]))
    print("# ---------------------------------------------------------------- by unit")
    print(f"{'Unit':16s} {'Flops':>7s} {'Flops mW':>9s} {'Other mW':>9s} {'Memory mW':>10s} {'Total mW':>9s}")
    for unit in units:
        row_total = flop_power[unit] + logic_power[unit] + memory_power[unit]
        print(f"{unit:16s} {flops[unit]:7d} {mw(flop_power[unit]):9.2f} {mw(logic_power[unit]):9.2f} "
              f"{mw(memory_power[unit]):10.2f} {mw(row_total):9.2f}")
    print(f"{'clock tree':16s} {'':7s} {'':9s} {'':9s} {'':10s} {mw(clock_power):9.2f}")
    grand = sum(flop_power.values()) + sum(logic_power.values()) + sum(memory_power.values()) + clock_power
    print(f"{'total':16s} {sum(flops.values()):7d} {mw(sum(flop_power.values())):9.2f} "
          f"{mw(sum(logic_power.values())):9.2f} {mw(sum(memory_power.values())):10.2f} {mw(grand):9.2f}")

    # lanes and the other sub-units of the sequencer
    print()
    print(f"{'Sequencer part':34s} {'Flops':>7s} {'Flops mW':>9s}")
    parts = collections.Counter()
    part_power = collections.Counter()
    for instance, cell, _internal, _switching, _leakage, total in rows:
        if cell_class(instance, cell) == "flop" and unit_of(instance) == "u_sequencer":
            match = re.match(r"u_sequencer\.(g_lane\[\d+\]\.u_lane)\.", instance)
            part = match.group(1) if match else "spine and pass control"
            parts[part] += 1
            part_power[part] += total
    for part in sorted(parts):
        print(f"{part:34s} {parts[part]:7d} {mw(part_power[part]):9.2f}")
    print()


def print_clock_network(rows, netlist):
    power = {row[0]: row[5] for row in rows}

    # clock cells found by tracing against those named by the rule
    traced = set()
    for port in ("clk_ais", "clk_vde", "pclk", "scan_clk"):
        buffers, _gates, _sinks, _others = walk(netlist, port, stop_at_gates=False)
        traced.update(buffers)
    named = {instance for instance, cell, *_ in rows if cell_class(instance, cell) == "clock"}
    only_traced = sorted(traced - named)
    only_named = sorted(named - traced)
    print("# ---------------------------------------------------------------- clock network")
    print(f"clock cells by name rule {len(named)}, by tracing from the clock ports {len(traced)}")
    print(f"traced but not named: {len(only_traced)} cells, {mw(sum(power.get(n, 0) for n in only_traced)):.3f} mW"
          + (f" ({', '.join(only_traced[:6])}{' ...' if len(only_traced) > 6 else ''})" if only_traced else ""))
    print(f"named but not traced: {len(only_named)} cells, {mw(sum(power.get(n, 0) for n in only_named)):.3f} mW"
          + (f" ({', '.join(only_named[:6])}{' ...' if len(only_named) > 6 else ''})" if only_named else ""))
    print()

    # clock gates
    gates = sorted(name for name, cell in netlist.cell.items() if GATE_CELL.match(base_cell(cell)))
    print("# ---------------------------------------------------------------- clock gates")
    print(f"{len(gates)} clock gates")
    print(f"{'Gate':48s} {'Cells':>7s} {'Buf mW':>7s} {'Flops':>6s} {'Flop mW':>8s} {'SRAM pins':>9s}  Gates below")
    for gate in gates:
        net = netlist.pins[gate].get("GCLK")
        buffers, below, sinks, others = walk(netlist, net)
        flops = [name for name, pin in sinks if pin == "CLK"]
        memories = [name for name, pin in sinks if pin != "CLK"]
        print(f"{gate:48s} {len(buffers):7d} {mw(sum(power.get(b, 0) for b in buffers)):7.2f} {len(flops):6d} "
              f"{mw(sum(power.get(f, 0) for f in flops)):8.2f} {len(memories):9d}  {len(below)}")
        registers = collections.Counter(register_of(name) for name in flops)
        groups = collections.Counter()
        for register, bits in registers.items():
            groups[register.rsplit(".", 1)[0] if "." in register else register] += bits
        for group, bits in groups.most_common(6):
            names = sorted(r for r in registers if r.startswith(group + "."))
            print(f"    {bits:5d} flops in {group}: {len(names)} registers"
                  + (f" ({', '.join(n.rsplit('.', 1)[1] for n in names[:8])}{' ...' if len(names) > 8 else ''})"))
        if len(groups) > 6:
            print(f"    {sum(bits for g, bits in groups.most_common()[6:]):5d} flops in {len(groups) - 6} more groups")
        for name, pin in others[:3]:
            print(f"    also drives {name}/{pin}")
    print()

    # branches of the core tree, each down to the next branch driver or gate
    branch_name = re.compile(r"^(clock_trunk_\d+_(fan|gate)_buffer|clock_repeater_\d+)$")
    roots = [name for name in netlist.cell if branch_name.match(name)] + gates + [CLOCK_MUX_NAMES[0]]
    stops = set(roots)
    print("# ---------------------------------------------------------------- clock branches")
    print(f"{'Branch driver':44s} {'Cells':>7s} {'Leaf':>5s} {'Buf mW':>7s} {'Flops':>6s} {'SRAM pins':>9s}  Drives")
    counted = set()
    for root in sorted(roots, key=branch_order):
        buffers, children, flops, memories = branch(netlist, root, stops)
        buffers.append(root)
        counted.update(buffers)
        leaf = sum(1 for b in buffers if b.startswith("clkbuf_leaf_"))
        print(f"{root:44s} {len(buffers):7d} {leaf:5d} {mw(sum(power.get(b, 0) for b in buffers)):7.2f} "
              f"{flops:6d} {memories:9d}  {', '.join(short(c) for c in sorted(children))}")

    apb = walk(netlist, netlist.output("u_clkrst.u_apb_scan_mux.u_mux"))[0]
    counted.update(apb)
    print(f"{'APB tree, below the APB scan multiplexer':44s} {len(apb):7d} "
          f"{sum(1 for b in apb if b.startswith('clkbuf_leaf_')):5d} {mw(sum(power.get(b, 0) for b in apb)):7.2f}")
    rest = sorted(traced - counted)
    print(f"{'ports and leg flop buffers, scan clock':44s} {len(rest):7d} {'':5s} "
          f"{mw(sum(power.get(b, 0) for b in rest)):7.2f}")
    tree = mw(sum(power.get(b, 0) for b in counted | set(rest)))
    print(f"{'total':44s} {len(counted | set(rest)):7d} {'':5s} {tree:7.2f}")
    print("Each row counts its driver and the cells below it down to the next driver in the table.")
    named_power = mw(sum(power.get(n, 0) for n in named))
    if abs(tree - named_power - mw(sum(power.get(n, 0) for n in only_traced))) > 0.001:
        fail(f"branches sum to {tree:.3f} mW, clock class to {named_power:.3f} mW")
    print()


def branch_order(name):
    kind = 0 if name.startswith("u_clkrst") else 2 if name.startswith("u_") else 1
    number = re.search(r"\d+", name)
    return (kind, name.split("_", 3)[-1] if kind == 1 else "", int(number.group()) if number else 0, name)


def short(name):
    name = name.replace(".u_gate.u_gate", " gate").replace(".u_datapath_gate.u_gate", " gate")
    name = name.replace(".u_input_gate.u_gate", " gate").replace("u_clkrst.u_plan_mux.", "")
    return re.sub(r"clock_trunk_(\d+)_(fan|gate)_buffer", r"\2 \1", name)


def branch(netlist, root, stops):
    out = netlist.pins[root].get("GCLK") or netlist.output(root)
    buffers = []
    children = set()
    flops = 0
    memories = 0
    pending = [out]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cell[name]
            if pin in CLOCK_SINK_PINS and cell.startswith(MEMORY_PREFIX):
                memories += 1
            elif pin == "CLK" and FLOP_CELL.match(base_cell(cell)):
                flops += 1
            elif name in stops:
                children.add(name)
            elif passes_clock(netlist, name, pin):
                buffers.append(name)
                following = netlist.output(name)
                if following:
                    pending.append(following)
    return buffers, children, flops, memories


def compare_report(path, power, block, extra):
    with open(path) as source:
        figures = json.load(source).get("figures", {})
    pairs = [
        ("power_mw", block),
        ("macro_power_mw", mw(power["memory"]) + extra),
        ("sequential_power_mw", mw(power["flop"])),
        ("clock_power_mw", mw(power["clock"])),
        ("combinational_power_mw", mw(power["other"])),
    ]
    print("# ---------------------------------------------------------------- against the sign-off report")
    for key, ours in pairs:
        if key not in figures:
            fail(f"{path}: no figure {key}")
        theirs = float(figures[key])
        print(f"{key:24s} report {theirs:8.2f}  here {ours:8.2f}")
        if abs(theirs - ours) > 0.01:
            fail(f"{key}: report {theirs:.3f} mW, here {ours:.3f} mW")
    print("check: every figure within 0.01 mW of the report")
    print()


def main():
    parser = argparse.ArgumentParser(description="Power by class and unit from a per-instance power table.")
    parser.add_argument("instances", help="instances.tsv of the sign-off power run")
    parser.add_argument("--limits", default="signoff/illampu_bf.limits.toml",
                        help="limits with the fixed power of each memory")
    parser.add_argument("--report", help="report.json of the same sign-off run, to compare with")
    parser.add_argument("--netlist", help="final netlist, for the clock gates and branches")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    memories = memory_figures(args.limits, rows)
    if not memories:
        fail("no memory instances in the table")
    power, block, extra = print_classes(rows, memories)
    if args.report:
        compare_report(args.report, power, block, extra)
    print_units(rows)
    if args.netlist:
        netlist = Netlist(args.netlist)
        missing = [row[0] for row in rows if row[0] not in netlist.cell and not PHYSICAL_ONLY.match(base_cell(row[1]))]
        if missing:
            fail(f"{len(missing)} instances of the table are not in the netlist, e.g. {missing[:3]}")
        print_clock_network(rows, netlist)


if __name__ == "__main__":
    main()
