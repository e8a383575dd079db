#!/usr/bin/env python3
# ============================================================================
# check_scan_enable.py : scan flop SCE pins against the scan_en port
# ============================================================================

import argparse
import fnmatch
import itertools
import re
import sys

from netlist_names import NetlistNameError, check_text
from scan_chains import TOKEN, KEYWORDS, ScanError, parse_instance, unescape

# A scan flop in shift mode must take SCD whatever D holds. Its SCE pin is
# therefore traced back to the port through cells of one input whose
# Liberty function is that input or its inverse, and the inversions must
# pair up.

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


# ---------------------------------------------------------------- Liberty
GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    """Pin directions, output functions and flop next state of every cell."""
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ScanError(f"cannot read the Liberty file: {error}")
        stack = []
        with handle:
            for line in handle:
                opened = GROUP.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).split(",")[0].strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cells[name] = {"pins": {}, "function": {}, "next_state": None}
                    line = line[opened.end():]
                else:
                    attribute = ATTRIBUTE.match(line)
                    inside = [kind for kind, _ in stack]
                    if attribute and len(stack) >= 3 and inside[1] == "cell" and "test_cell" not in inside:
                        cell = cells[stack[1][1]]
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if inside[-1] in ("pin", "bus") and key == "direction":
                            cell["pins"][stack[-1][1]] = value
                        elif inside[-1] in ("pin", "bus") and key == "function":
                            cell["function"][stack[-1][1]] = value
                        elif inside[-1] == "ff" and key == "next_state":
                            cell["next_state"] = value
                for _ in range(line.count("}")):
                    if not stack:
                        raise ScanError(f"{path}: unbalanced braces")
                    stack.pop()
        if stack:
            raise ScanError(f"{path}: ends inside group {stack[-1][0]}")
    if not cells:
        raise ScanError("the Liberty files define no cells")
    return cells


def evaluate(text, values):
    """Value of a Liberty boolean function for the given pin values."""
    python = []
    for token in re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\S", text):
        if token in values:
            python.append(str(values[token]))
        elif token in ("!", "&", "*", "|", "+", "^", "(", ")"):
            python.append({"!": " not ", "&": " and ", "*": " and ", "|": " or ", "+": " or ",
                           "^": " != "}.get(token, token))
        else:
            raise ScanError(f"unknown term '{token}' in function '{text}'")
    return bool(eval("".join(python), {"__builtins__": {}}))


def stage_kind(cell):
    """'buffer' or 'inverter' for a cell of one input and one output, else None."""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell["function"]:
        return None
    function = cell["function"][outputs[0]]
    table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
    return {(False, True): "buffer", (True, False): "inverter"}.get(tuple(table))


def shift_ignores_d(cell):
    """True when the next state with SCE high is SCD for every D."""
    text = cell["next_state"]
    if not text:
        return False
    for d, scd in itertools.product((0, 1), repeat=2):
        if evaluate(text, {"D": d, "SCD": scd, "SCE": 1}) != bool(scd):
            return False
    return True


# ---------------------------------------------------------------- netlist
def net_names(tokens):
    """Net names of a pin expression; a constant gives 'constant'."""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token.lastgroup in ("word", "escaped"):
            name = unescape(token)
            if index + 1 < len(tokens) and tokens[index + 1].group() == "[":
                if index + 3 >= len(tokens) or tokens[index + 3].group() != "]":
                    raise ScanError(f"unparsed bit select after {name}")
                name += f"[{tokens[index + 2].group()}]"
                index += 3
            names.append(name)
        elif token.lastgroup == "number":
            names.append("constant")
        elif token.group() not in ("{", "}", ","):
            raise ScanError(f"unparsed pin expression near '{token.group()}'")
        index += 1
    return names


def port_names(tokens):
    """Bits of a port declaration such as 'input [3:0] a, b'."""
    words = [token.group() for token in tokens]
    bits = [None]
    if words[:1] == ["["]:
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            raise ScanError(f"unparsed port range {' '.join(words[:5])}")
        first, last = int(words[1]), int(words[3])
        bits = range(min(first, last), max(first, last) + 1)
        tokens = tokens[5:]
    names = []
    for name in net_names(tokens):
        names.extend(name if bit is None else f"{name}[{bit}]" for bit in bits)
    return names


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ScanError(f"cannot read the netlist: {error}")
    try:
        check_text(text, path)
    except NetlistNameError as error:
        raise ScanError(str(error))

    modules = []
    inputs = set()
    instances = {}
    aliases = {}
    statement = []
    depth = 0
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other" and match.group() == "(":
            depth += 1
        elif kind == "other" and match.group() == ")":
            depth -= 1
        if kind == "word" and match.group() == "endmodule" and depth == 0:
            statement = []
            continue
        if kind == "other" and match.group() == ";" and depth == 0:
            head = statement[0].group() if statement else ""
            if head == "module":
                modules.append(unescape(statement[1]))
            elif head == "input":
                inputs.update(port_names(statement[1:]))
            elif head == "assign":
                names = net_names([token for token in statement[1:] if token.group() != "="])
                if len(names) != 2:
                    raise ScanError(f"unparsed assign statement near offset {statement[0].start()}")
                aliases[names[0]] = names[1]
            elif head not in KEYWORDS:
                instance = parse_instance(statement)
                if instance is None:
                    raise ScanError(f"unparsed statement near offset {statement[0].start()}")
                cell, name, pins = instance
                if name in instances:
                    raise ScanError(f"instance {name} appears twice")
                instances[name] = (cell, {pin: (span[0], span[1], net_names(span[2]))
                                          for pin, span in pins.items()})
            statement = []
            continue
        statement.append(match)
    if depth != 0 or statement:
        raise ScanError("the netlist ends inside a statement")
    if modules != [top]:
        raise ScanError(f"the netlist holds modules {modules}, expected only {top}")
    return text, inputs, instances, aliases


# ---------------------------------------------------------------- trace
class Tracer:
    def __init__(self, cells, inputs, instances, aliases, port):
        self.cells = cells
        self.inputs = inputs
        self.instances = instances
        self.aliases = aliases
        self.port = port
        self.drivers = {}
        self.results = {}
        for name, (cell, pins) in instances.items():
            for pin, (_, _, nets) in pins.items():
                direction = cells.get(cell, {"pins": {}})["pins"].get(pin)
                for net in nets:
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, cell, pin))
                    elif direction is None:
                        self.drivers.setdefault(net, []).append((name, cell, None))

    def step(self, net):
        """(result, upstream net, inverting) of one step toward the port."""
        if net == self.port:
            return (0, 0, None if net in self.inputs else f"{net}, which is not an input port"), None, None
        if net in self.aliases:
            return None, self.aliases[net], None
        if net == "constant":
            return (0, 0, "a constant"), None, None
        if net in self.inputs:
            return (0, 0, f"input port {net}"), None, None
        sources = self.drivers.get(net, [])
        if len(sources) != 1:
            described = ", ".join(f"{cell} {name}" for name, cell, _ in sources) or "nothing"
            return (0, 0, f"net {net}, driven by {described}"), None, None
        name, cell, pin = sources[0]
        kind = stage_kind(self.cells[cell]) if pin else None
        if kind is None:
            return (0, 0, f"{cell} {name} on net {net}, which is neither a buffer nor an inverter"), None, None
        input_pin = next(pin for pin, direction in self.cells[cell]["pins"].items() if direction == "input")
        upstream = self.instances[name][1].get(input_pin, (0, 0, []))[2]
        if len(upstream) != 1:
            return (0, 0, f"{cell} {name} without a single net on pin {input_pin}"), None, None
        return None, upstream[0], kind == "inverter"

    def trace(self, net):
        """(inversions, stages, problem) between the port and this net."""
        path = []
        seen = set()
        while net not in self.results:
            if net in seen:
                self.results[net] = (0, 0, f"a loop through net {net}")
                break
            seen.add(net)
            result, upstream, inverting = self.step(net)
            if result is not None:
                self.results[net] = result
                break
            path.append((net, inverting))
            net = upstream

        inversions, stages, problem = self.results[net]
        for stage_net, inverting in reversed(path):
            if inverting is not None:
                inversions += inverting
                stages += 1
            self.results[stage_net] = (inversions, stages, problem)
        return inversions, stages, problem


# ---------------------------------------------------------------- spoiled copies
def write_spoiled(text, flop, pins, net, path):
    start, end, _ = pins["SCE"]
    replacement = ("\\" + net + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) else net
    with open(path, "w") as handle:
        handle.write(text[:start] + replacement + text[end:])
    print(f"check_scan_enable: SCE of {flop} now on net {net} in {path}")


def spoil(case, text, tracer, flops, path):
    flop = flops[len(flops) // 2]
    pins = tracer.instances[flop][1]
    if case == "logic":
        net = pins["D"][2][0]
    elif case == "inverted":
        net = next((net for net in sorted(tracer.results) if tracer.results[net][2] is None
                    and tracer.results[net][0] % 2 == 1), None)
        if net is None:
            raise ScanError("no inverted copy of the scan enable to connect")
    else:
        raise ScanError(f"unknown case {case}")
    write_spoiled(text, flop, pins, net, path)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Scan flop SCE pins against the scan enable port.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--cells", default="sky130_fd_sc_hd__sdf*", help="scan flop cells, as the constraints match them")
    parser.add_argument("--spoil", choices=("logic", "inverted"), help="write a copy with one SCE moved, then stop")
    parser.add_argument("--out", help="copy to write with --spoil")
    arguments = parser.parse_args()
    if bool(arguments.spoil) != bool(arguments.out):
        parser.error("--spoil and --out go together")

    try:
        cells = read_liberty(arguments.liberty)
        text, inputs, instances, aliases = read_netlist(arguments.netlist, arguments.top)
    except ScanError as error:
        print(f"check_scan_enable: error: {error}", file=sys.stderr)
        return 1

    tracer = Tracer(cells, inputs, instances, aliases, arguments.port)
    flops = sorted(name for name, (cell, _) in instances.items() if fnmatch.fnmatchcase(cell, arguments.cells))
    if not flops:
        fail(f"no instance of {arguments.cells} in the netlist")

    deepest = (0, 0)
    kinds = set()
    for flop in flops:
        cell, pins = instances[flop]
        kinds.add(cell)
        if "SCE" not in pins or "D" not in pins or "SCD" not in pins:
            fail(f"{flop} ({cell}) lacks a connected D, SCD or SCE pin")
            continue
        if len(pins["SCE"][2]) != 1:
            fail(f"SCE of {flop} is not connected to one net")
            continue
        inversions, stages, problem = tracer.trace(pins["SCE"][2][0])
        if problem:
            fail(f"SCE of {flop} does not reach {arguments.port}: it meets {problem}")
        elif inversions % 2:
            fail(f"SCE of {flop} is the inverse of {arguments.port}, through {inversions} inverters")
        else:
            deepest = max(deepest, (stages, inversions))

    for cell in sorted(kinds):
        if cell not in cells:
            fail(f"{cell} is not in the Liberty files")
        elif not shift_ignores_d(cells[cell]):
            fail(f"{cell}: next state '{cells[cell]['next_state']}' depends on D with SCE high")

    if arguments.spoil:
        if failures:
            print("check_scan_enable: the netlist fails before it is spoiled", file=sys.stderr)
            return 1
        try:
            spoil(arguments.spoil, text, tracer, flops, arguments.out)
        except ScanError as error:
            print(f"check_scan_enable: error: {error}", file=sys.stderr)
            return 1
        return 0

    if not failures:
        print(f"pass {len(flops)} scan flops of {len(kinds)} cells take SCE from {arguments.port} through at most "
              f"{deepest[0]} buffer or inverter stages ({deepest[1]} inverting on the deepest path), "
              f"and each cell takes SCD with SCE high")
    print(f"scan enable check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
