#!/usr/bin/env python3
# ============================================================================
# readback_spoil.py : spoiled copies of hand-off views
# ============================================================================

import argparse
import re
import sys


def lef_pin(lines, pin):
    start = next((index for index, line in enumerate(lines) if line.split() == ["PIN", pin]), None)
    if start is None:
        sys.exit(f"readback_spoil: no PIN {pin}")
    end = next(index for index in range(start, len(lines)) if lines[index].split() == ["END", pin])
    return start, end


def lef_move(lines, pin, offset):
    start, end = lef_pin(lines, pin)
    for index in range(start, end):
        words = lines[index].split()
        if words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            lines[index] = f"        RECT  {x0:.3f} {y0 + offset:.3f} {x1:.3f} {y1 + offset:.3f} ;"
            return lines
    sys.exit(f"readback_spoil: PIN {pin} has no RECT")


def lef_delete(lines, pin):
    start, end = lef_pin(lines, pin)
    return lines[:start] + lines[end + 1:]


# Liberty groups are cut out by brace depth from the pin's header line.
def lib_delete(lines, pin):
    start = next((index for index, line in enumerate(lines) if re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', line)), None)
    if start is None:
        sys.exit(f"readback_spoil: no pin {pin}")
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0 and index > start:
            return lines[:start] + lines[index + 1:]
    sys.exit(f"readback_spoil: pin {pin} group does not close")


def lib_pin_range(lines, pin):
    start = next((index for index, line in enumerate(lines) if re.match(rf'\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)', line)), None)
    if start is None:
        sys.exit(f"readback_spoil: no pin {pin}")
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0 and index > start:
            return start, index
    sys.exit(f"readback_spoil: pin {pin} group does not close")


# The timing groups of one pin are copied into another, which then takes
# the same arcs.
def lib_arcs(lines, pin, source):
    start, end = lib_pin_range(lines, source)
    arcs = []
    index = start + 1
    while index < end:
        if re.match(r"\s*timing\s*\(\s*\)", lines[index]):
            depth = 0
            first = index
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0 and index > first:
                    break
                index += 1
            arcs.extend(lines[first:index + 1])
        index += 1
    if not arcs:
        sys.exit(f"readback_spoil: pin {source} has no timing group")
    start, end = lib_pin_range(lines, pin)
    return lines[:end] + arcs + lines[end:]


def sdc_period(lines, clock, period):
    pattern = re.compile(rf"(create_clock -name {re.escape(clock)} -period )\S+")
    changed = [pattern.sub(rf"\g<1>{period}", line) for line in lines]
    if changed == lines:
        sys.exit(f"readback_spoil: no create_clock for {clock}")
    return changed


def verilog_delete(lines, instance):
    start = next((index for index, line in enumerate(lines) if re.match(rf"\s*\S+\s+\\?{re.escape(instance)}\s*\(", line)), None)
    if start is None:
        sys.exit(f"readback_spoil: no instance {instance}")
    end = next(index for index in range(start, len(lines)) if lines[index].rstrip().endswith(");"))
    return lines[:start] + lines[end + 1:]


def gds_rename(source, target, name):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"readback_spoil: {len(tops)} top cells in {source}")
    tops[0].name = name
    layout.write(target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("lef-move", "lef-delete", "lib-delete", "lib-arcs", "sdc-period",
                                         "verilog-delete", "gds-rename"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("name")
    parser.add_argument("value", nargs="?")
    args = parser.parse_args()

    if args.kind == "gds-rename":
        gds_rename(args.source, args.target, args.name)
        return 0
    with open(args.source) as handle:
        lines = handle.read().splitlines()
    if args.kind == "lef-move":
        lines = lef_move(lines, args.name, float(args.value))
    elif args.kind == "lef-delete":
        lines = lef_delete(lines, args.name)
    elif args.kind == "lib-delete":
        lines = lib_delete(lines, args.name)
    elif args.kind == "lib-arcs":
        lines = lib_arcs(lines, args.name, args.value)
    elif args.kind == "sdc-period":
        lines = sdc_period(lines, args.name, args.value)
    else:
        lines = verilog_delete(lines, args.name)
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
