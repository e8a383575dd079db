#!/usr/bin/env python3
# ============================================================================
# model_tree_path.py : clock tree path arcs from the port registers
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"model_tree_path: {message}")
    sys.exit(1)


def read_arrivals(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in ("rise", "fall"):
                fail(f"unparsed line in {path}: {line.rstrip()}")
            found.setdefault(fields[0], {}).setdefault(fields[1], []).append(float(fields[2]))
    if not found:
        fail(f"no arrivals in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="rewrite a model's clock tree path arcs")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    arrivals = read_arrivals(arguments.arrivals)
    lines = open(arguments.lib).read().split("\n")

    # Each table keeps its slope over the input transition and is moved so
    # that its first entry, at the smallest transition, equals the target.
    pin = None
    timing_type = None
    table = None
    patched = {}
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing_type = match.group(1)
            continue
        match = re.match(r"\s*(cell_rise|cell_fall)\(", line)
        if match:
            table = match.group(1)
            continue
        match = re.match(r'(\s*values\(")([^"]*)("\);)', line)
        if not match or timing_type not in ("min_clock_tree_path", "max_clock_tree_path") or table is None:
            continue
        if pin not in arrivals:
            print(f"model_tree_path: {pin} has no port registers, its {timing_type} {table} is kept")
            continue
        edge = "rise" if table == "cell_rise" else "fall"
        times = arrivals[pin].get(edge)
        if not times:
            fail(f"no {edge} arrival of {pin}")
        target = min(times) if timing_type == "min_clock_tree_path" else max(times)
        values = [float(value) for value in match.group(2).split(",")]
        shift = target - values[0]
        text = ",".join(f"{value + shift:.5f}" for value in values)
        lines[number] = f"{match.group(1)}{text}{match.group(3)}"
        patched.setdefault(pin, []).append(f"{timing_type} {table} {values[0]:.3f} -> {target:.3f}")
        table = None

    for clock in arrivals:
        if len(patched.get(clock, [])) != 4:
            fail(f"{clock}: {len(patched.get(clock, []))} of 4 tree path tables rewritten")
        for entry in patched[clock]:
            print(f"model_tree_path: {clock} {entry} ns")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
