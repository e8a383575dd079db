#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : outputs of a netlist top turned into wires
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("input")
parser.add_argument("output")
args = parser.parse_args()

with open(args.input) as handle:
    text = handle.read()

# ---------------------------------------------------------------- port list
header = re.compile(r"(module\s+\\?" + re.escape(args.top) + r"\s*\()([^;]*?)(\)\s*;)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"remove_ports: no module {args.top} in {args.input}")
names = [name.strip() for name in match.group(2).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"remove_ports: {args.input} has no port {' '.join(missing)}")
kept = [name for name in names if name not in args.port]
body_start = match.end()
text = text[:match.start()] + match.group(1) + ",\n    ".join(kept) + match.group(3) + text[body_start:]

# ---------------------------------------------------------------- declarations
# A removed output keeps its driver as an internal net of the same width.
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port} in {args.input}")

with open(args.output, "w") as handle:
    handle.write(text)
