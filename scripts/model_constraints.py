#!/usr/bin/env python3
# ============================================================================
# model_constraints.py : constraints that the timing models are written from
# ============================================================================

import argparse
import re
import sys

SCAN_PORT = re.compile(r"get_ports \{scan_(in|out)\[")

# In ais and vde scan_en holds every scan flop on D, so the scan ports
# carry nothing. Their bounds ignore clock latency, which a Liberty arc
# always holds, so the functional models get no arc on them at all, and
# scan timing is left to the shift model.
FUNCTIONAL_SCAN_LINES = """\
# Functional model: no timing arc on the scan ports
set_false_path -from [get_ports {scan_in[*]}]
set_disable_timing [get_pins -of_objects [get_nets {scan_out[*]}] -filter "direction == output"]
"""


def fail(message):
    print(f"model_constraints: {message}")
    sys.exit(1)


def commands(text):
    """Whole commands, with continued lines joined."""
    found = []
    current = ""
    for line in text.split("\n"):
        if line.endswith("\\"):
            current += line[:-1]
            continue
        found.append(current + line)
        current = ""
    if current:
        fail("the file ends inside a continued command")
    return found


def main():
    parser = argparse.ArgumentParser(description="write the model constraints of one mode")
    parser.add_argument("--mode", required=True, choices=["ais", "vde", "shift"])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.sdc) as handle:
        found = commands(handle.read())

    # The driving cells would count into every arc of the model
    kept = [command for command in found if not command.startswith("set_driving_cell ")]
    if len(kept) == len(found):
        fail(f"no set_driving_cell in {arguments.sdc}")

    if arguments.mode != "shift":
        scan = [command for command in kept if SCAN_PORT.search(command)]
        if not scan:
            fail(f"no scan port constraint in {arguments.sdc}")
        kept = [command for command in kept if not SCAN_PORT.search(command)]
        kept.append(FUNCTIONAL_SCAN_LINES)
        print(f"model_constraints: {arguments.mode}, {len(scan)} scan port commands taken out")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(kept).rstrip("\n") + "\n")


if __name__ == "__main__":
    main()
