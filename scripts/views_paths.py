#!/usr/bin/env python3
# ============================================================================
# views_paths.py : sign-off and hand-off readings, group by group
# ============================================================================

import argparse
import os
import sys


def fail(message):
    print(f"views_paths: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[2] == "none":
                table[(fields[0], fields[1])] = None
            elif len(fields) == 5:
                table[(fields[0], fields[1])] = (float(fields[2]), fields[3], fields[4])
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    if not table:
        fail(f"{path} is empty")
    return table


def main():
    parser = argparse.ArgumentParser(description="tabulate the two readings of each mode and corner")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pairs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    for pair in arguments.pairs:
        mode, corner = pair.split(":")
        signoff = read(os.path.join(arguments.dir, f"signoff_{mode}_{corner}.tsv"))
        handoff = read(os.path.join(arguments.dir, f"handoff_{mode}_{corner}.tsv"))
        lines.append(f"{mode} {corner}: group, check, sign-off / hand-off slack (ns), difference (ps), path")
        largest = 0.0
        for key in signoff:
            first = signoff[key]
            second = handoff.get(key, "missing")
            if first is None and second is None:
                lines.append(f"  {key[0]:9s} {key[1]}  none / none")
                continue
            if first is None or second is None or second == "missing":
                lines.append(f"  {key[0]:9s} {key[1]}  {first} / {second}  path on one side only")
                continue
            gap = (second[0] - first[0]) * 1000
            largest = max(largest, abs(gap))
            same = "same start and end" if first[1:] == second[1:] else f"{first[1]} -> {first[2]} / {second[1]} -> {second[2]}"
            lines.append(f"  {key[0]:9s} {key[1]}  {first[0]:+.4f} / {second[0]:+.4f}  {gap:+5.1f}  {same}")
        lines.append(f"{mode} {corner}: largest difference {largest:.1f} ps")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
