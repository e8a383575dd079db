#!/usr/bin/env python3
# ============================================================================
# check_route.py : routed layout against DRC, antenna and slack limits
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

CORNERS = ("ss", "ff")
KINDS = ("setup", "hold")
COUNT_KEYS = ("signal_nets", "unrouted_nets", "supply_pins", "unpowered_instances", "antenna_nets", "drc_markers")
EXAMPLE_KEYS = ("unrouted_net", "open_supply_pin")
EXAMPLES_SHOWN = 5

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def passed(text):
    print("pass " + text)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
        return None
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: unreadable ({error})")
        return None


# ---------------------------------------------------------------- readers
def read_pending(path):
    text = read_text(path)
    if text is None:
        return None
    rows = []
    for line in text.splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split(None, 1)
        rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def read_counts(path):
    text = read_text(path)
    if text is None:
        return None, None
    counts = {}
    examples = {key: [] for key in EXAMPLE_KEYS}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split(None, 1)
        if not words:
            continue
        if len(words) == 2 and words[0] in COUNT_KEYS and words[1].strip().isdigit():
            counts[words[0]] = int(words[1])
        elif len(words) == 2 and words[0] in EXAMPLE_KEYS:
            examples[words[0]].append(words[1].strip())
        else:
            fail(f"{path}:{number}: unparsable line '{line.strip()}'")
    for key in COUNT_KEYS:
        if key not in counts:
            fail(f"{path}: no {key} count")
    return counts, examples


# Entries of the router's report: a type line, then sources and a box.
VIOLATION = re.compile(r"^violation type: (.+?)\s*$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BOX = re.compile(r"^\s+bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)\s*$")


def read_drc(path):
    text = read_text(path)
    if text is None:
        return None
    entries = []
    entry = None
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        violation = VIOLATION.match(line)
        sources = SOURCES.match(line)
        box = BOX.match(line)
        if violation:
            entry = {"type": violation.group(1), "sources": "", "layer": None, "line": number}
            entries.append(entry)
        elif sources and entry and entry["layer"] is None:
            entry["sources"] = sources.group(1).strip()
        elif box and entry and entry["layer"] is None:
            entry["layer"] = box.group(5)
            entry["at"] = f"({box.group(1)}, {box.group(2)})"
        else:
            fail(f"{path}:{number}: unparsable line '{line.strip()}'")
    for entry in entries:
        if entry["layer"] is None:
            fail(f"{path}:{entry['line']}: violation without a box")
    return [entry for entry in entries if entry["layer"] is not None]


def read_antennas(path):
    text = read_text(path)
    if text is None:
        return None
    nets = re.findall(r"^Net:\s*(\S+)", text, re.M)
    if text.strip() and not nets:
        fail(f"{path}: content without a Net: line")
    return nets


# Worst and total slack of each corner, as the ECO stage prints them.
SLACK = re.compile(r"^eco after (\S+): setup wns\s+(\S+) tns\s+(\S+)\s+hold wns\s+(\S+) tns\s+(\S+)\s*$")


def read_slack(path):
    text = read_text(path)
    if text is None:
        return None
    slack = {}
    seen = set()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("eco after"):
            continue
        match = SLACK.match(line)
        if not match or match.group(1) not in CORNERS:
            fail(f"{path}:{number}: unparsable line '{line.strip()}'")
            continue
        corner = match.group(1)
        if corner in seen:
            fail(f"{path}:{number}: second line for corner {corner}")
            continue
        seen.add(corner)
        try:
            values = [float(value) for value in match.group(2, 3, 4, 5)]
        except ValueError:
            fail(f"{path}:{number}: unparsable figures in '{line.strip()}'")
            continue
        # No constrained path gives an infinite or huge worst slack.
        if not all(math.isfinite(value) and abs(value) < 1e6 for value in values):
            fail(f"{path}:{number}: no finite slack in '{line.strip()}'")
            continue
        slack[corner] = {"setup": values[0:2], "hold": values[2:4]}
    for corner in CORNERS:
        if corner not in seen:
            fail(f"{path}: no slack line of corner {corner}")
    return slack


# ---------------------------------------------------------------- checks
def check_drc(entries, counts, path):
    if entries is None:
        return
    groups = {}
    for entry in entries:
        groups.setdefault((entry["type"], entry["layer"]), []).append(entry)
    for (kind, layer), members in sorted(groups.items()):
        first = members[0]
        fail(f"router DRC: {len(members)} {kind} on {layer}, first at {first['at']} {first['sources']}")
    markers = counts.get("drc_markers") if counts else None
    if markers is None:
        return
    if markers != len(entries):
        fail(f"router DRC: the final database holds {markers} markers and {path} lists {len(entries)}")
    elif not entries:
        passed("router DRC: no violation")


def check_antennas(nets, counts, path):
    if nets is None:
        return
    if nets:
        shown = ", ".join(nets[:EXAMPLES_SHOWN])
        fail(f"antennas: {len(nets)} nets in {path} ({shown})")
    found = counts.get("antenna_nets") if counts else None
    if found is None:
        return
    if found:
        fail(f"antennas: {found} nets violate on the final layout")
    elif not nets:
        passed("antennas: no violation")


def check_connections(counts, examples):
    if counts is None:
        return
    if counts.get("signal_nets") == 0:
        fail("nets: no signal net with two pins or more was checked")
    if counts.get("supply_pins") == 0:
        fail("supplies: no supply pin was checked")
    unrouted = counts.get("unrouted_nets")
    if unrouted:
        shown = ", ".join(examples["unrouted_net"][:EXAMPLES_SHOWN])
        fail(f"nets: {unrouted} of {counts.get('signal_nets')} without a wire ({shown})")
    elif unrouted == 0 and counts.get("signal_nets"):
        passed(f"nets: all {counts['signal_nets']} routed")
    unpowered = counts.get("unpowered_instances")
    if unpowered:
        shown = ", ".join(examples["open_supply_pin"][:EXAMPLES_SHOWN])
        fail(f"supplies: {unpowered} instances with an open supply pin ({shown})")
    elif unpowered == 0 and counts.get("supply_pins"):
        passed(f"supplies: all {counts['supply_pins']} supply pins connected")


def check_slack(slack, pending, design):
    if slack is None or pending is None:
        return
    for corner in CORNERS:
        if corner not in slack:
            continue
        for kind in KINDS:
            worst, total = slack[corner][kind]
            figure = f"{kind} {corner}: wns {worst:.3f} ns, tns {total:.3f} ns"
            if worst >= 0.0:
                passed(figure)
                continue
            pattern = f"{design}:slack:{kind}/*"
            listed = [row for row in pending if fnmatch.fnmatchcase(row[0], pattern)]
            if not listed:
                fail(f"{figure}, and no {pattern} row is pending")
                continue
            for key, reason in listed:
                if reason:
                    passed(f"{figure}, pending as {key}: {reason}")
                else:
                    fail(f"{figure}, pending as {key} with no figure")


# ---------------------------------------------------------------- main
parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--eco", required=True, help="ECO stage folder")
parser.add_argument("--final", required=True, help="final stage folder")
parser.add_argument("--pending", required=True)
args = parser.parse_args()

drc_path = os.path.join(args.eco, "drc.rpt")
antenna_path = os.path.join(args.eco, "antenna.rpt")
counts, examples = read_counts(os.path.join(args.final, "route_counts.rpt"))
check_drc(read_drc(drc_path), counts, drc_path)
check_antennas(read_antennas(antenna_path), counts, antenna_path)
check_connections(counts, examples)
check_slack(read_slack(os.path.join(args.eco, "eco.log")), read_pending(args.pending), args.design)

print(f"route check: {len(failures)} failures")
sys.exit(1 if failures else 0)
