#!/usr/bin/env python3
# ============================================================================
# readback_views.py : hand-off views compared and summarized
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

from netlist_names import NetlistNameError, check_text

KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")
DIODE_CELL = "sky130_fd_sc_hd__diode_2"


class ReadbackError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ReadbackError(f"{path}: missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise ReadbackError(f"{path}: empty")
    return lines


def sha256(path):
    if not os.path.isfile(path):
        raise ReadbackError(f"{path}: missing")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def finish(report, failures, out, name):
    if failures:
        report += [f"FAIL {text}" for text in failures]
        report.append(f"READBACK FAIL {name}: {len(failures)} failures")
    else:
        report.append(f"readback {name} pass")
    text = "\n".join(report) + "\n"
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 1 if failures else 0


# ---------------------------------------------------------------- pin dumps
def read_pin_dump(path):
    dump = {"die": None, "pins": {}, "shapes": {}, "obstructions": [], "masters": {}, "values": {}}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        kind = words[0] if words else ""
        if kind == "die" and len(words) == 5:
            dump["die"] = tuple(float(word) for word in words[1:])
        elif kind == "pin" and len(words) == 4:
            dump["pins"][words[1]] = (words[2], words[3])
            dump["shapes"].setdefault(words[1], set())
        elif kind == "shape" and len(words) == 7:
            dump["shapes"].setdefault(words[1], set()).add((words[2],) + tuple(float(word) for word in words[3:]))
        elif kind == "obs" and len(words) == 6:
            dump["obstructions"].append((words[1],) + tuple(float(word) for word in words[2:]))
        elif kind == "master" and len(words) == 3:
            dump["masters"][words[1]] = int(words[2])
        elif kind in ("class", "instances", "nets") and len(words) == 2:
            dump["values"][kind] = words[1]
        else:
            raise ReadbackError(f"{path}:{number}: line not understood: {line}")
    if dump["die"] is None or not dump["pins"]:
        raise ReadbackError(f"{path}: no die or no pins")
    return dump


def box_text(box):
    return " ".join(f"{value:.2f}" for value in box)


# ---------------------------------------------------------------- abstract
def check_abstract(args):
    lef = read_pin_dump(args.lef)
    layout = read_pin_dump(args.layout)
    report = []
    failures = []

    width = lef["die"][2] - lef["die"][0]
    height = lef["die"][3] - lef["die"][1]
    report.append(f"macro illampu_bf class {lef['values'].get('class', '?')} size {width:.2f} x {height:.2f} um")
    if lef["values"].get("class") != "BLOCK":
        failures.append(f"abstract class {lef['values'].get('class')}, expected BLOCK")
    if lef["die"] != layout["die"]:
        failures.append(f"abstract outline {box_text(lef['die'])} against die {box_text(layout['die'])}")

    signal = [name for name, (use, _) in lef["pins"].items() if use == "SIGNAL"]
    supply = [name for name, (use, _) in lef["pins"].items() if use in ("POWER", "GROUND")]
    report.append(f"pins {len(lef['pins'])} (signal {len(signal)}, supply {len(supply)})")
    if not signal:
        failures.append("abstract has no signal pins")

    # supply shapes
    for name in ("VPWR", "VGND"):
        for source, dump in (("abstract", lef), ("layout", layout)):
            layers = {}
            for shape in dump["shapes"].get(name, ()):
                layers[shape[0]] = layers.get(shape[0], 0) + 1
            if not layers:
                failures.append(f"{source} has no {name} shapes")
            if source == "abstract":
                for layer in sorted(layers, reverse=True):
                    report.append(f"supply pin shapes {name} {layer}: {layers[layer]}")

    # obstructions
    if not lef["obstructions"]:
        failures.append("abstract has no obstructions")
    for obstruction in lef["obstructions"]:
        report.append(f"obstruction {obstruction[0]:6s} {box_text(obstruction[1:])}")
        if obstruction[0] == "met5":
            failures.append("abstract blocks met5, which holds only the supply straps")

    # pins against the layout
    compared = 0
    missing = []
    differ = []
    for name in sorted(set(lef["pins"]) | set(layout["pins"])):
        if name not in lef["pins"] or name not in layout["pins"]:
            missing.append(name)
            continue
        compared += 1
        if lef["pins"][name] != layout["pins"][name] or lef["shapes"][name] != layout["shapes"][name]:
            differ.append(name)
    signal_compared = sum(1 for name in signal if name in layout["pins"])
    report.append(f"layout pins {len(layout['pins'])}, compared {compared} (signal {signal_compared}), "
                  f"missing {len(missing)}, shapes differ {len(differ)}")
    if compared == 0:
        failures.append("no pin compared")
    for name in missing:
        side = "abstract" if name in layout["pins"] else "layout"
        failures.append(f"pin {name} missing from the {side}")
    for name in differ:
        only_lef = sorted(lef["shapes"][name] - layout["shapes"][name])[:2]
        only_layout = sorted(layout["shapes"][name] - lef["shapes"][name])[:2]
        failures.append(f"pin {name} differs: abstract {only_lef} {lef['pins'][name]}, "
                        f"layout {only_layout} {layout['pins'][name]}")
    return finish(report, failures, args.out, "abstract")


# ---------------------------------------------------------------- netlists
def read_netlist(path):
    if not os.path.isfile(path):
        raise ReadbackError(f"{path}: missing")
    with open(path) as handle:
        text = handle.read()
    try:
        check_text(text, path)
    except NetlistNameError as error:
        raise ReadbackError(str(error))
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = set()
    statements = text.split(";")
    if not statements[-1].strip() == "endmodule":
        raise ReadbackError(f"{path}: does not end with endmodule")
    for statement in statements[:-1]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            if not match:
                raise ReadbackError(f"{path}: port not understood: {statement[:80]}")
            _, high, low, name = match.groups()
            if high is None:
                ports.add(name)
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports.add(f"{name}[{bit}]")
            continue
        if keyword in KEYWORDS:
            continue
        match = re.fullmatch(r"(\S+)\s+(\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ReadbackError(f"{path}: statement not understood: {statement[:80]}")
        cell, name, connections = match.groups()
        name = name[1:] if name.startswith("\\") else name
        if name in instances:
            raise ReadbackError(f"{path}: instance {name} twice")
        instances[name] = (cell, re.sub(r"\s+", "", connections))
    if not instances:
        raise ReadbackError(f"{path}: no instances")
    return instances, ports


def cell_counts(instances):
    counts = {}
    for cell, _ in instances.values():
        counts[cell] = counts.get(cell, 0) + 1
    return counts


def def_components(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise ReadbackError(f"{path}: no COMPONENTS line")


def read_chains(path):
    chains = []
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if line.startswith("chain"):
            if len(words) != 10 or words[5] != "flops" or words[6] != "head" or words[8] != "tail":
                raise ReadbackError(f"{path}:{number}: chain line not understood: {line}")
            chains.append({"index": words[1], "input": words[2], "output": words[3], "count": int(words[4]),
                           "head": words[7], "tail": words[9], "flops": []})
        elif line.startswith("  ") and len(words) == 1 and chains:
            chains[-1]["flops"].append(words[0])
        else:
            raise ReadbackError(f"{path}:{number}: line not understood: {line}")
    if not chains:
        raise ReadbackError(f"{path}: no chains")
    return chains


def check_netlists(args):
    report = []
    failures = []
    logical, logical_ports = read_netlist(args.logical)
    final, _ = read_netlist(args.final)
    physical, physical_ports = read_netlist(args.physical)
    layout = read_pin_dump(args.layout)

    # logical against final
    diodes = {name for name, (cell, _) in final.items() if cell == DIODE_CELL}
    kept = {name: entry for name, entry in final.items() if name not in diodes}
    differ = [name for name in kept if logical.get(name) != kept[name]]
    extra = [name for name in logical if name not in kept]
    report.append(f"logical netlist {len(logical)} instances, final netlist {len(final)} "
                  f"less {len(diodes)} antenna diodes = {len(kept)}")
    report.append(f"logical against final less diodes: {len(differ)} missing or differing, {len(extra)} extra "
                  f"(cell and connections of every instance)")
    if not diodes:
        failures.append(f"no {DIODE_CELL} in {args.final}")
    if len(logical) != len(kept):
        failures.append(f"logical netlist has {len(logical)} instances, final less diodes {len(kept)}")
    failures += [f"instance {name} differs from the final netlist" for name in differ[:5]]
    failures += [f"instance {name} not in the final netlist" for name in extra[:5]]

    # ports against the abstract
    signal = {name for name, (use, _) in layout["pins"].items() if use == "SIGNAL"}
    supplies = {name for name, (use, _) in layout["pins"].items() if use != "SIGNAL"}
    report.append(f"logical ports {len(logical_ports)} bits, physical {len(physical_ports)} bits, "
                  f"layout signal pins {len(signal)}")
    if logical_ports != signal:
        failures.append(f"logical ports differ from the layout pins: {sorted(logical_ports ^ signal)[:5]}")
    if physical_ports != signal | supplies:
        failures.append(f"physical ports differ from the layout pins: {sorted(physical_ports ^ (signal | supplies))[:5]}")

    # physical against the DEF
    components = def_components(args.def_file)
    physical_cells = cell_counts(physical)
    layout_instances = int(layout["values"].get("instances", -1))
    cells_differ = sorted(cell for cell in set(physical_cells) | set(layout["masters"])
                          if physical_cells.get(cell) != layout["masters"].get(cell))
    report.append(f"physical netlist {len(physical)} instances, DEF COMPONENTS {components}, "
                  f"layout instances {layout_instances}, cell counts differ {len(cells_differ)}")
    if not len(physical) == components == layout_instances:
        failures.append(f"physical netlist {len(physical)}, DEF {components}, layout {layout_instances} instances")
    failures += [f"{cell}: {physical_cells.get(cell, 0)} in the physical netlist, "
                 f"{layout['masters'].get(cell, 0)} in the DEF" for cell in cells_differ[:5]]

    # scan chains
    chains = read_chains(args.chains)
    seen = set()
    flops = 0
    for chain in chains:
        flops += len(chain["flops"])
        if chain["count"] != len(chain["flops"]) or not chain["flops"]:
            failures.append(f"chain {chain['index']} lists {len(chain['flops'])} flops, header {chain['count']}")
        elif chain["flops"][0] != chain["head"] or chain["flops"][-1] != chain["tail"]:
            failures.append(f"chain {chain['index']} head or tail differs from its list")
        for flop in chain["flops"]:
            if flop in seen:
                failures.append(f"flop {flop} in two chains")
            elif flop not in physical:
                failures.append(f"flop {flop} of chain {chain['index']} not in the physical netlist")
            seen.add(flop)
    inputs = sorted(chain["input"] for chain in chains)
    outputs = sorted(chain["output"] for chain in chains)
    scan_inputs = sorted(name for name in signal if name.startswith("scan_in["))
    scan_outputs = sorted(name for name in signal if name.startswith("scan_out["))
    report.append(f"scan chains {len(chains)}, flops {flops}, scan_in pins {len(scan_inputs)}, "
                  f"scan_out pins {len(scan_outputs)}")
    if inputs != scan_inputs or outputs != scan_outputs:
        failures.append("the chains do not use every scan_in and scan_out pin exactly once")
    return finish(report, failures[:40], args.out, "netlists")


# ---------------------------------------------------------------- summary
def read_values(path):
    values = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 2:
            raise ReadbackError(f"{path}:{number}: line not understood: {line}")
        values[words[0]] = words[1]
    return values


def step_report(path, name):
    lines = read_lines(path)
    if lines[-1] != f"readback {name} pass":
        raise ReadbackError(f"{path}: {name} did not pass ({lines[-1]})")
    return lines[:-1]


def write_summary(args):
    directory = args.dir
    lines = ["# summary.txt : read-back of the hand-off views, written by scripts/readback_views.py", ""]
    failures = []

    def section(title, body):
        lines.append(title)
        lines.append("-" * len(title))
        lines.extend(body)
        lines.append("")

    def guarded(title, reader):
        try:
            section(title, reader())
        except (ReadbackError, ValueError, KeyError) as error:
            failures.append(str(error))
            section(title, [f"FAIL {error}"])

    guarded("1 Abstract against the layout (openroad)",
            lambda: step_report(os.path.join(directory, "abstract.txt"), "abstract"))

    def timing():
        body = [f"{'mode':6s} {'corner':6s} {'setup':>8s} {'tns':>8s} {'hold':>8s} {'tns':>8s} "
                f"{'unannotated':>11s} {'partial':>7s}"]
        for pair in args.timing:
            values = read_values(os.path.join(directory, f"timing_{pair}.txt"))
            numbers = [float(values[key]) for key in ("setup_worst", "setup_tns", "hold_worst", "hold_tns")]
            if min(numbers) < 0 or any(number != number for number in numbers):
                raise ReadbackError(f"timing_{pair}: negative or missing slack {numbers}")
            body.append(f"{values['mode']:6s} {values['corner']:6s} {numbers[0]:8.3f} {numbers[1]:8.3f} "
                        f"{numbers[2]:8.3f} {numbers[3]:8.3f} {values['unannotated']:>11s} {values['partial']:>7s}")
        body.append("Slack in ns with the written SDC, the physical netlist and the SPEF of the corner's RC.")
        return body

    guarded("2 Constraints, netlist and parasitics (sta)", timing)

    def models():
        body = [f"{'library':22s} {'pins':>5s} {'buses':>5s} {'bits':>5s} {'linked':>6s} {'differences':>11s}"]
        for pair in args.models:
            values = read_values(os.path.join(directory, f"model_{pair}.txt"))
            if values["differences"] != "0" or values["bits"] != values["abstract_pins"] \
               or values["linked_pins"] != values["abstract_pins"] or values["bits"] == "0":
                raise ReadbackError(f"model_{pair}: pins differ from the abstract")
            body.append(f"{values['library']:22s} {values['library_pins']:>5s} {values['buses']:>5s} "
                        f"{values['bits']:>5s} {values['linked_pins']:>6s} {values['differences']:>11s}")
        return body

    guarded("3 Timing models linked under a top (sta)", models)
    guarded("4 GDS (KLayout)", lambda: step_report(os.path.join(directory, "gds.txt"), "gds"))
    guarded("5 Netlists and scan chains (python3)",
            lambda: step_report(os.path.join(directory, "netlists.txt"), "netlists"))

    def files():
        body = []
        digests = {}
        for path in args.views:
            digests[path] = sha256(path)
            body.append(f"{digests[path][:16]}  {os.path.basename(path)}")
        for pair in args.copy:
            view, final = pair.split("=")
            same = digests.get(view, "") == sha256(final)
            body.append(f"{os.path.basename(view)} {'equals' if same else 'DIFFERS FROM'} {final}")
            if not same:
                raise ReadbackError(f"{view} differs from {final}")
        if not body:
            raise ReadbackError("no view files given")
        return body

    guarded("6 View files (sha256, first 16 hex)", files)

    if failures:
        lines += [f"FAIL {text}" for text in failures]
        lines.append(f"VIEWS READBACK FAIL: {len(failures)} failures")
    else:
        lines.append("VIEWS READBACK PASS")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    abstract = commands.add_parser("abstract")
    abstract.add_argument("--lef", required=True)
    abstract.add_argument("--layout", required=True)
    abstract.add_argument("--out")
    abstract.set_defaults(run=check_abstract)

    netlists = commands.add_parser("netlists")
    for name in ("--logical", "--final", "--physical", "--layout", "--chains"):
        netlists.add_argument(name, required=True)
    netlists.add_argument("--def", dest="def_file", required=True)
    netlists.add_argument("--out")
    netlists.set_defaults(run=check_netlists)

    summary = commands.add_parser("summary")
    summary.add_argument("--dir", required=True)
    summary.add_argument("--timing", nargs="+", required=True)
    summary.add_argument("--models", nargs="+", required=True)
    summary.add_argument("--views", nargs="+", required=True)
    summary.add_argument("--copy", nargs="*", default=[])
    summary.add_argument("--out", required=True)
    summary.set_defaults(run=write_summary)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (ReadbackError, OSError, ValueError) as error:
        print(f"READBACK FAIL {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
