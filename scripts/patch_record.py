#!/usr/bin/env python3
# ============================================================================
# patch_record.py : tables of a metal patch for its record
# ============================================================================
#
# Reads the start and final DEFs and the patch file, and writes three
# reStructuredText tables: the cells that the patch uses, by cluster, with
# their places and the part of the logic that each makes (the title of the
# patch file's section); the spare cells left, by kind; and the wire length
# of each touched net by layer, before and after. The DEF reader is that of
# the wiring check. It fails on any unreadable input, and on a patched cell
# or touched net missing from the final DEF.

import argparse
import re
import sys
from collections import Counter
from concurrent.futures import ProcessPoolExecutor

import check_wiring

SPARE = re.compile(r"^spare_(\d+)_")
PLACE = re.compile(r"^(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")


def die(text):
    print(f"patch_record: {text}", file=sys.stderr)
    sys.exit(1)


def read_patch_sections(path):
    """Instances in patch order, each with the title of its section."""
    title = None
    instances = {}
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        die(f"{path}: unreadable ({error})")
    for number, line in enumerate(lines, 1):
        heading = re.match(r"^#\s*-{8,}\s*(\S.*)$", line)
        if heading:
            title = heading.group(1).strip()
            continue
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "connect" and len(words) == 4:
            instances.setdefault(words[1], title or "-")
        elif words[0] != "net" or len(words) != 2:
            die(f"{path}:{number}: unparsable line '{line.strip()}'")
    if not instances:
        die(f"{path}: no connect statement")
    return instances


def table(headers, rows):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in rows:
        out.append("  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    out.append(rule)
    return "\n".join(out)


def place_of(layout, name):
    text = layout.components.get(name)
    if text is None:
        return None
    match = PLACE.match(text)
    if not match:
        die(f"{layout.path}: no placement in component {name} '{text[:60]}'")
    master, x, y, orient = match.groups()
    return master.replace("sky130_fd_sc_hd__", ""), int(x) / layout.dbu, int(y) / layout.dbu, orient


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the patch")
    parser.add_argument("--final", required=True, help="DEF after the patch")
    parser.add_argument("--patch", required=True, help="patch file")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    instances = read_patch_sections(arguments.patch)
    try:
        touched = [line.strip() for line in open(arguments.touched) if line.strip()]
    except OSError as error:
        die(f"{arguments.touched}: unreadable ({error})")
    if not touched:
        die(f"{arguments.touched}: no net")

    with ProcessPoolExecutor(max_workers=2) as pool:
        start, final = pool.map(check_wiring.read_layout, [arguments.start, arguments.final])
    for layout in (start, final):
        if layout.fatal or layout.errors:
            die("; ".join((layout.fatal + layout.errors)[:5]))

    # ------------------------------------------------------------ cells used
    used_rows = []
    used = Counter()
    for name, title in sorted(instances.items(), key=lambda item: (SPARE.match(item[0]) is None, item[0])):
        place = place_of(final, name)
        if place is None:
            die(f"patched cell {name} is not in {arguments.final}")
        if place_of(start, name) != place:
            die(f"patched cell {name} differs between the DEFs")
        master, x, y, orient = place
        match = SPARE.match(name)
        cluster = match.group(1) if match else "-"
        if match:
            used[master] += 1
        used_rows.append([cluster, name, master, f"{x:.2f}", f"{y:.2f}", orient, title])

    # ------------------------------------------------------------ spares left
    spares = Counter()
    for name in start.components:
        if SPARE.match(name):
            spares[place_of(start, name)[0]] += 1
    if not spares:
        die(f"no spare cell in {arguments.start}")
    spare_rows = [[master, str(spares[master]), str(used[master]), str(spares[master] - used[master])]
                  for master in sorted(spares)]
    spare_rows.append(["all", str(sum(spares.values())), str(sum(used.values())),
                       str(sum(spares.values()) - sum(used.values()))])

    # ------------------------------------------------------------ wire by layer
    net_rows = []
    totals = Counter()
    for name in touched:
        if name not in final.nets:
            die(f"touched net {name} is not in {arguments.final}")
        _, lengths, vias, _ = final.nets[name]
        before = start.nets.get(name)
        row = [name]
        for layer in LAYERS[1:4]:
            value = lengths.get(layer, 0.0) / final.dbu
            totals[layer] += value
            row.append(f"{value:.1f}")
        other = sum(value for layer, value in lengths.items() if layer not in LAYERS[1:4])
        if other:
            die(f"touched net {name} has wiring outside met1 to met3")
        total = sum(lengths.values()) / final.dbu
        totals["total"] += total
        row += [f"{total:.1f}", str(vias)]
        if before is None:
            row += ["new", "-"]
        else:
            row += [f"{sum(before[1].values()) / start.dbu:.1f}", str(before[2])]
        net_rows.append(row)
    net_rows.append(["all", *(f"{totals[layer]:.1f}" for layer in LAYERS[1:4]), f"{totals['total']:.1f}", "", "", ""])

    with open(arguments.out, "w") as out:
        out.write(f"Cells of the patch ({len(used_rows)}), places in um from the final DEF\n\n")
        out.write(table(["Cluster", "Cell", "Kind", "x", "y", "Orient", "Part of the logic"], used_rows) + "\n\n")
        out.write("Spare cells by kind\n\n")
        out.write(table(["Kind", "Laid", "Used", "Left"], spare_rows) + "\n\n")
        out.write(f"Touched nets ({len(touched)}), wire in um\n\n")
        out.write(table(["Net", "met1", "met2", "met3", "Total", "Vias", "Before", "Vias before"], net_rows) + "\n")
    print(f"patch_record: {len(used_rows)} cells, {sum(spares.values())} spares, {len(touched)} nets; {arguments.out}")


if __name__ == "__main__":
    main()
