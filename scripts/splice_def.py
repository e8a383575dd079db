#!/usr/bin/env python3
# ============================================================================
# splice_def.py : patched nets' wiring into the patched DEF
# ============================================================================
"""Writes the patched DEF with the NETS entries of the touched nets taken
from the DEF in which they were routed. Every other line stays as it is.
Each touched net must have the same connections in both files."""

import argparse
import re
import sys


def net_entries(path):
    """Returns the NETS entries of a DEF by unescaped name, as line lists."""
    entries = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                entries[name] = [line]
            elif name is not None:
                entries[name].append(line)
    if not inside:
        sys.exit(f"splice_def: no NETS section in {path}")
    return entries


def connections(lines):
    head = " ".join(line.strip() for line in lines).split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.touched) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        sys.exit("splice_def: no touched nets")

    patched = net_entries(args.patched)
    routed = net_entries(args.routed)
    for name in touched:
        if name not in patched or name not in routed:
            sys.exit(f"splice_def: touched net {name} missing from a DEF")
        if connections(patched[name]) != connections(routed[name]):
            sys.exit(f"splice_def: net {name} has other connections in {args.routed}")
        if not any("ROUTED" in line for line in routed[name]):
            sys.exit(f"splice_def: net {name} has no wiring in {args.routed}")

    wanted = set(touched)
    inside = False
    skipping = False
    spliced = 0
    with open(args.patched) as source, open(args.out, "w") as out:
        for line in source:
            if not inside:
                out.write(line)
                if re.match(r"NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                inside = False
                skipping = False
                out.write(line)
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                skipping = name in wanted
                if skipping:
                    out.writelines(routed[name])
                    spliced += 1
                    continue
            if not skipping:
                out.write(line)
    if spliced != len(wanted):
        sys.exit(f"splice_def: {spliced} of {len(wanted)} nets spliced")
    print(f"splice_def: wiring of {spliced} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
