#!/usr/bin/env python3
# ============================================================================
# readback_gds.py : GDS top cell, outline and bytes
# ============================================================================

import argparse
import hashlib
import os
import sys

import klayout.db as kdb


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def die_area(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "die" and len(words) == 5:
                return [float(word) for word in words[1:]]
    raise ValueError(f"{path}: no die line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = []
    failures = []
    for path in (args.gds, args.reference, args.layout):
        if not os.path.isfile(path):
            print(f"READBACK FAIL gds: {path} is missing")
            return 1

    # ---------------------------------------------------------------- layout
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    report.append(f"top cells {len(tops)}: {' '.join(tops)}")
    report.append(f"cells {layout.cells()}, database unit {layout.dbu:g} um")
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected exactly {args.top}")

    # ---------------------------------------------------------------- outline
    die = die_area(args.layout)
    report.append(f"die area (DEF) {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
    if layout.has_cell(args.top):
        box = layout.cell(args.top).dbbox()
        outline = [box.left, box.bottom, box.right, box.top]
        report.append(f"bounding box {outline[0]:.3f} {outline[1]:.3f} {outline[2]:.3f} {outline[3]:.3f} um")
        if box.empty() or any(abs(a - b) > layout.dbu / 2 for a, b in zip(outline, die)):
            failures.append("bounding box differs from the die area")
    else:
        failures.append(f"no cell {args.top}")

    # ---------------------------------------------------------------- bytes
    digest = sha256(args.gds)
    reference = sha256(args.reference)
    report.append(f"sha256 {digest[:16]}, final GDS {reference[:16]}")
    if digest != reference:
        failures.append(f"{args.gds} differs from {args.reference}")

    if failures:
        report += [f"FAIL {text}" for text in failures]
        report.append(f"READBACK FAIL gds: {len(failures)} failures")
    else:
        report.append("readback gds pass")
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
