#!/usr/bin/env python3
# ============================================================================
# views_compare.py : timing model against netlist, by port group
# ============================================================================

import argparse
import os
import re
import sys

GROUPS = ["west_in", "west_out", "east_in", "east_out", "apb_in", "apb_out", "scan_in", "scan_out"]

# The functional models carry no arc on the scan ports, so a top over
# them must see no scan path, while the netlist reading times the unused
# scan inputs against their latency-free bounds. Scan timing is the shift
# model's, where these groups are compared as the others.
SCAN_GROUPS = ["scan_in", "scan_out"]


def fail(message):
    print(f"views_compare: {message}")
    sys.exit(1)


def read_slack(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in GROUPS:
                fail(f"unparsed line in {path}: {line.rstrip()}")
            table[fields[0]] = [None if value == "none" else float(value) for value in fields[1:]]
    missing = [group for group in GROUPS if group not in table]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return table


def read_registers(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 3 and fields[2] == "0":
                table[fields[0]] = None
            elif len(fields) == 9:
                table[fields[0]] = [fields[1], int(fields[2])] + [float(value) for value in fields[3:]]
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    return table


def read_latency(path):
    """Rise-to-rise min and max latency of each clock, internal part included."""
    if not os.path.isfile(path):
        fail(f"missing {path}")
    found = {}
    clock = None
    direction = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Clock (\S+)", line)
            if match:
                clock = match.group(1)
                continue
            if re.match(r"\s*(rise|fall) -> (rise|fall)", line):
                direction = line.strip()
                continue
            match = re.match(r"\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\s*$", line)
            if match and clock and direction == "rise -> rise":
                found[clock] = (float(match.group(1)), float(match.group(2)))
    return found


def difference(first, second):
    if first is None and second is None:
        return 0.0
    if first is None or second is None:
        return None
    return second - first


def main():
    parser = argparse.ArgumentParser(description="compare model and netlist readings of the block")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--pairs", nargs="+", required=True, help="MODE:CORNER, for example ais:ss")
    parser.add_argument("--limit-ns", type=float, default=0.020)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    misses = 0
    for pair in arguments.pairs:
        if pair.count(":") != 1:
            fail(f"pair {pair} is not MODE:CORNER")
        mode, corner = pair.split(":")
        base = os.path.join(arguments.dir, "{}_" + f"{mode}_{corner}" + "_d{}.tsv")
        netlist = read_slack(base.format("slack_netlist", 1))
        model = read_slack(base.format("slack_model", 1))
        plain = read_slack(base.format("slack_model", 0))
        lines.append(f"{mode} {corner}: group, setup netlist / model / model without top derate, "
                     f"hold netlist / model / model without top derate (ns), differences (ps)")
        for group in GROUPS:
            setup = difference(netlist[group][0], model[group][0])
            hold = difference(netlist[group][1], model[group][1])
            values = []
            for table in (netlist, model, plain):
                values.append("none" if table[group][0] is None else f"{table[group][0]:+.3f}")
            for table in (netlist, model, plain):
                values.append("none" if table[group][1] is None else f"{table[group][1]:+.3f}")
            if mode != "shift" and group in SCAN_GROUPS:
                if model[group] == [None, None] and plain[group] == [None, None]:
                    verdict = "ok: no path through the functional model"
                else:
                    verdict = "MISS (a scan path through the functional model)"
                    misses += 1
            elif setup is None or hold is None:
                verdict = "MISS (a path on one side only)"
                misses += 1
            else:
                worst = max(abs(setup), abs(hold))
                if worst > arguments.limit_ns:
                    verdict = "MISS"
                    misses += 1
                else:
                    verdict = "ok"
            gaps = "  ".join("--" if gap is None else f"{gap * 1000:+.0f}" for gap in (setup, hold))
            lines.append(f"  {group:9s} {' '.join(values[:3])}   {' '.join(values[3:])}   {gaps}   {verdict}")

        registers = read_registers(os.path.join(arguments.dir, f"registers_{mode}_{corner}_d1.tsv"))
        latency = read_latency(os.path.join(arguments.dir, f"latency_model_{mode}_{corner}_d0.rpt"))
        lines.append(f"{mode} {corner}: port registers, early min / early mean / late mean / late max, "
                     f"underated min / max (ns)")
        spans = {}
        for group in GROUPS:
            entry = registers.get(group)
            if entry is None:
                lines.append(f"  {group:9s} no registers")
                continue
            clock, count, early_min, early_mean, late_mean, late_max, middle_min, middle_max = entry
            lines.append(f"  {group:9s} {clock:8s} {count:4d} registers  {early_min:.3f} / {early_mean:.3f}"
                         f" / {late_mean:.3f} / {late_max:.3f}   {middle_min:.3f} / {middle_max:.3f}")
            if mode == "shift" or group not in SCAN_GROUPS:
                low, high = spans.get(clock, (middle_min, middle_max))
                spans[clock] = (min(low, middle_min), max(high, middle_max))

        # The model's tree path arcs against the underated span of the
        # registers behind the functional ports
        lines.append(f"{mode} {corner}: clock latency, model min / max against port registers min / max (ns)")
        if not spans:
            fail(f"no port registers read for {mode} {corner}")
        for clock, (low, high) in sorted(spans.items()):
            if clock not in latency:
                fail(f"no model latency of {clock} for {mode} {corner}")
            model_low, model_high = latency[clock]
            worst = max(abs(model_low - low), abs(model_high - high))
            verdict = "ok" if worst <= arguments.limit_ns else "MISS"
            if verdict == "MISS":
                misses += 1
            lines.append(f"  {clock:9s} model {model_low:.3f} / {model_high:.3f}   registers {low:.3f} / "
                         f"{high:.3f}   {(model_low - low) * 1000:+.0f}  {(model_high - high) * 1000:+.0f}   "
                         f"{verdict}")
    lines.append(f"VIEWS COMPARE {'PASS' if misses == 0 else 'FAIL'}: {misses} rows missed, limit "
                 f"{arguments.limit_ns * 1000:.0f} ps")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if misses == 0 else 1)


if __name__ == "__main__":
    main()
