#!/usr/bin/env python3
# ============================================================================
# check_wiring.py : nets rewired by an ECO against its patch file
# ============================================================================

import argparse
import hashlib
import math
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor

# The wiring of a net is cut into pieces (a wire between two points, a via,
# a patch, a virtual jump), each with its wiring kind, layer, rule and mask,
# every '*' resolved and the two ends of a wire in sorted order. A net is
# unchanged when the sorted pieces and the attributes (USE, NONDEFAULTRULE)
# are equal in both layouts. The order of the statements and the direction
# of a wire therefore do not matter, while a wire cut in two at a point does.
# Connections are judged pin by pin against the start with the patch applied.

SECTIONS = ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS")
WIRING_KINDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_ATTRIBUTES = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "FREQUENCY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TECH_VIA = re.compile(r"^(L1|M([1-9]))M([1-9])")
SHOWN = 10

failures = []
findings = []


def fail(text):
    failures.append(text)
    findings.append("FAIL " + text)
    print("FAIL " + text)


def passed(text):
    findings.append("pass " + text)
    print("pass " + text)


def fail_list(lines):
    for line in lines[:SHOWN]:
        fail(line)
    if len(lines) > SHOWN:
        fail(f"{len(lines) - SHOWN} more like the above")


def unescape(name):
    if "\\" not in name:
        return name
    if "\\\\" not in name:
        return name.replace("\\", "")
    return re.sub(r"\\(.)", lambda match: match.group(1), name)


class DefError(Exception):
    pass


# ---------------------------------------------------------------- DEF reader
class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.layers = []
        self.steps = {}
        self.via_layers = {}
        self.declared = {}
        self.nets = {}
        self.bad_nets = set()
        self.pinless = set()
        self.pins = {}
        self.components = {}
        self.special = {}
        self.errors = []
        self.fatal = []
        self.pieces = 0
        self.seconds = 0.0

    def error(self, line, text):
        self.errors.append(f"{self.path}:{line}: {text}" if line else f"{self.path}: {text}")


def read_point(tokens, index, x, y):
    """Point at tokens[index] == '(', with '*' taken from (x, y)."""
    if tokens[index] != "(":
        raise DefError(f"'(' expected, found '{tokens[index]}'")
    word_x, word_y, word = tokens[index + 1], tokens[index + 2], tokens[index + 3]
    new_x = x if word_x == "*" else int(word_x)
    new_y = y if word_y == "*" else int(word_y)
    if new_x is None or new_y is None:
        raise DefError("'*' in the first point of a path")
    if word == ")":
        return new_x, new_y, -1, index + 4
    if tokens[index + 4] != ")":
        raise DefError(f"unparsed point near '{' '.join(tokens[index:index + 5])}'")
    return new_x, new_y, int(word), index + 5


def other_layer(layout, via, layer):
    """Routing layer on the far side of a via, or None."""
    pair = layout.via_layers.get(via)
    if pair is None:
        match = TECH_VIA.match(via)
        if match:
            pair = ("li1" if match.group(1) == "L1" else f"met{match.group(2)}", f"met{match.group(3)}")
    if pair and layer == pair[0]:
        return pair[1]
    if pair and layer == pair[1]:
        return pair[0]
    return None


def read_wiring(layout, tokens, index, end, kind, pieces, lengths):
    """Pieces of one wiring statement and its NEW paths; index after it."""
    while True:
        layer = tokens[index]
        index += 1
        rule = "-"
        if tokens[index] == "TAPER":
            rule = "TAPER"
            index += 1
        elif tokens[index] == "TAPERRULE":
            rule = "TAPERRULE:" + tokens[index + 1]
            index += 2
        if tokens[index] == "STYLE":
            rule += ":STYLE:" + tokens[index + 1]
            index += 2
        x, y, extension, index = read_point(tokens, index, None, None)
        mask = "-"
        via = None
        while index < end:
            token = tokens[index]
            if token == "NEW" or token == "+":
                break
            if via is not None:
                layer = other_layer(layout, via, layer)
                if layer is None:
                    raise DefError(f"path goes on past via {via}, whose far layer is unknown")
                via = None
            if token == "(":
                new_x, new_y, new_extension, index = read_point(tokens, index, x, y)
                ends = sorted(((x, y, extension), (new_x, new_y, new_extension)))
                pieces.append(f"S {kind} {layer} {rule} {mask} {ends[0][0]} {ends[0][1]} {ends[0][2]} "
                              f"{ends[1][0]} {ends[1][1]} {ends[1][2]}")
                lengths[layer] = lengths.get(layer, 0.0) + math.hypot(new_x - x, new_y - y)
                x, y, extension = new_x, new_y, new_extension
                mask = "-"
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"unparsed RECT near '{' '.join(tokens[index:index + 7])}'")
                left, bottom, right, top = (int(word) for word in tokens[index + 2:index + 6])
                pieces.append(f"R {kind} {layer} {mask} {x + left} {y + bottom} {x + right} {y + top}")
                index += 7
                mask = "-"
            elif token == "VIRTUAL":
                new_x, new_y, _, index = read_point(tokens, index + 1, x, y)
                ends = sorted(((x, y), (new_x, new_y)))
                pieces.append(f"J {kind} {layer} {ends[0][0]} {ends[0][1]} {ends[1][0]} {ends[1][1]}")
                x, y, extension = new_x, new_y, -1
            else:
                index += 1
                orient = "-"
                if index < end and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                pieces.append(f"V {kind} {token} {orient} {mask} {x} {y}")
                mask = "-"
                via = token
        if index < end and tokens[index] == "NEW":
            index += 1
            continue
        return index


def read_net(layout, tokens, line):
    if len(tokens) < 3:
        layout.error(line, "net statement without a name")
        return
    raw_name = tokens[1]
    name = unescape(raw_name)
    if name in layout.nets or name in layout.bad_nets:
        layout.error(line, f"net {raw_name} appears twice")
        return
    end = len(tokens) - 1
    index = 2
    connections = []
    try:
        while index < end and tokens[index] == "(":
            close = index + 3
            if tokens[close] != ")":
                if tokens[close:close + 3] != ["+", "SYNTHESIZED", ")"]:
                    raise DefError(f"unparsed connection '{' '.join(tokens[index:index + 5])}'")
                close += 2
            connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
            index = close + 1
    except (DefError, IndexError) as error:
        layout.error(line, f"net {raw_name}: {error}")
        layout.bad_nets.add(name)
        layout.pinless.add(name)
        return

    for key in connections:
        other = layout.pins.get(key)
        if other is not None and other != name:
            layout.error(line, f"pin {key[0]} {key[1]} is on nets {other} and {name}")
        layout.pins[key] = name

    pieces = []
    attributes = []
    lengths = {}
    try:
        while index < end:
            if tokens[index] != "+" or index + 2 > end:
                raise DefError(f"unparsed '{tokens[index]}'")
            key = tokens[index + 1]
            if key in WIRING_KINDS:
                index = read_wiring(layout, tokens, index + 2, end, key, pieces, lengths)
            elif key in NET_ATTRIBUTES and index + 2 < end:
                attributes.append(f"{key} {tokens[index + 2]}")
                index += 3
            else:
                raise DefError(f"unparsed '+ {key}'")
    except (DefError, IndexError, ValueError) as error:
        text = str(error) if isinstance(error, DefError) else f"unparsed statement ({error})"
        layout.error(line, f"net {raw_name}: {text}")
        layout.bad_nets.add(name)
        return

    pieces.sort()
    attributes.sort()
    text = "\n".join(attributes) + "\n\n" + "\n".join(pieces)
    digest = hashlib.blake2b(text.encode(), digest_size=16).digest()
    vias = sum(1 for piece in pieces if piece[0] == "V")
    layout.nets[name] = (digest, lengths, vias, len(pieces))
    layout.pieces += len(pieces)


def read_via(layout, tokens):
    if "LAYERS" in tokens:
        index = tokens.index("LAYERS")
        layout.via_layers[tokens[1]] = (tokens[index + 1], tokens[index + 3])
        return
    found = sorted({tokens[index + 1] for index, token in enumerate(tokens)
                    if token in ("RECT", "POLYGON") and tokens[index + 1] in layout.layers},
                   key=layout.layers.index)
    if len(found) == 2:
        layout.via_layers[tokens[1]] = tuple(found)


def finish_statement(layout, section, tokens, digest, line):
    if section == "NETS":
        read_net(layout, tokens, line)
    elif section == "COMPONENTS":
        name = unescape(tokens[1]) if len(tokens) > 2 else None
        if name is None or name in layout.components:
            layout.error(line, f"component {tokens[1] if name else ''} without a name or given twice")
        else:
            layout.components[name] = " ".join(tokens[2:])
    elif section == "SPECIALNETS":
        layout.special[tokens[1]] = digest.hexdigest()
    elif section == "VIAS":
        read_via(layout, tokens)


def read_layout(path):
    layout = Layout(path)
    begin = time.time()
    counts = {section: 0 for section in SECTIONS}
    section = None
    tokens = None
    digest = None
    first = 0
    try:
        with open(path, encoding="ascii") as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    head = words[0]
                    if head in SECTIONS and len(words) == 3 and words[1].isdigit() and words[2] == ";":
                        if head in layout.declared:
                            layout.fatal.append(f"{path}:{number}: second {head} section")
                        section = head
                        layout.declared[head] = int(words[1])
                    elif head == "UNITS" and len(words) == 5 and words[3].isdigit():
                        layout.dbu = int(words[3])
                    elif head == "TRACKS" and len(words) == 10 and words[7] == "LAYER":
                        if words[8] not in layout.layers:
                            layout.layers.append(words[8])
                        layout.steps[(words[8], words[1])] = int(words[6])
                    continue

                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    if tokens is not None:
                        layout.error(first, "statement without ';'")
                    section = None
                    tokens = None
                    continue
                if words[0] == "-":
                    if tokens is not None:
                        layout.error(first, "statement without ';'")
                    tokens = []
                    digest = hashlib.blake2b(digest_size=16) if section == "SPECIALNETS" else None
                    first = number
                    counts[section] += 1
                elif tokens is None:
                    layout.error(number, f"line outside a statement '{line.strip()[:60]}'")
                    continue

                if ";" in words and (words[-1] != ";" or words.count(";") > 1):
                    layout.error(number, "more than one statement on a line")
                    tokens = None
                    continue
                if digest is not None:
                    digest.update((" ".join(words) + " ").encode())
                    if not tokens:
                        tokens.extend(words[:2])
                else:
                    tokens += words
                if words[-1] == ";":
                    finish_statement(layout, section, tokens, digest, first)
                    tokens = None
    except (OSError, UnicodeDecodeError) as error:
        layout.fatal.append(f"{path}: unreadable ({error})")
        return layout

    if section is not None:
        layout.fatal.append(f"{path}: ends inside the {section} section")
    for name in SECTIONS[1:]:
        if name not in layout.declared:
            layout.fatal.append(f"{path}: no {name} section")
        elif counts[name] != layout.declared[name]:
            layout.error(None, f"{name} declares {layout.declared[name]} items and holds {counts[name]}")
    if "NETS" in layout.declared and counts["NETS"] == 0:
        layout.fatal.append(f"{path}: the NETS section holds no net")
    if layout.dbu is None:
        layout.fatal.append(f"{path}: no UNITS DISTANCE MICRONS statement")
    layout.seconds = time.time() - begin
    return layout


# ---------------------------------------------------------------- patch reader
def read_patch(path):
    """(nets created, connections) as lists of (line, names...)."""
    created = []
    connects = []
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path}: unreadable ({error})")
        return None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            created.append((number, words[1]))
        elif words[0] == "connect" and len(words) == 4:
            connects.append((number, words[1], words[2], words[3]))
        else:
            fail(f"{path}:{number}: unparsable line '{line.strip()}'")
    if not created and not connects:
        fail(f"{path}: no net or connect statement")
    return created, connects


# ---------------------------------------------------------------- checks
def describe(net):
    return f"net {net}" if net else "no net"


def check_sections(start, final):
    if start.dbu != final.dbu:
        fail(f"UNITS: {start.dbu} per micron in the start DEF, {final.dbu} in the final DEF")

    names = set(start.components) | set(final.components)
    differ = sorted(name for name in names if start.components.get(name) != final.components.get(name))
    if differ:
        shown = ", ".join(differ[:5])
        fail(f"COMPONENTS: {len(differ)} of {len(names)} cells differ between the DEFs ({shown})")
    else:
        passed(f"COMPONENTS: the {len(names)} cells are unchanged")

    names = set(start.special) | set(final.special)
    differ = sorted(name for name in names if start.special.get(name) != final.special.get(name))
    if differ:
        fail(f"SPECIALNETS: {', '.join(differ)} differ between the DEFs")
    else:
        passed(f"SPECIALNETS: unchanged ({', '.join(sorted(names))})")


def check_patch(start, final, created, connects, patch_path):
    """Touched nets, and the final pin map the patch asks for."""
    touched = {}
    reported = set()
    declared = {}
    for line, name in created:
        if name in declared:
            fail(f"{patch_path}:{line}: net {name} is created again (first at line {declared[name]})")
            continue
        declared[name] = line
        touched.setdefault(name, f"patch line {line}")
        if name in start.nets or name in start.bad_nets:
            fail(f"{patch_path}:{line}: net {name} already exists in the start DEF")
            reported.add(name)
        elif name not in final.nets and name not in final.bad_nets:
            fail(f"{patch_path}:{line}: net {name} is not in the final DEF")
            reported.add(name)

    moved = {}
    for line, instance, pin, net in connects:
        key = (instance, pin)
        if key in moved:
            fail(f"{patch_path}:{line}: {instance} {pin} is connected again (first at line {moved[key][0]})")
            continue
        moved[key] = (line, net)
        touched.setdefault(net, f"patch line {line}")
        old = start.pins.get(key)
        if old is not None and old != net:
            touched.setdefault(old, f"patch line {line} as the old net of {instance} {pin}")
        if instance not in final.components:
            fail(f"{patch_path}:{line}: no instance {instance} in the final DEF")
        elif net not in start.nets and net not in declared and net not in start.bad_nets:
            fail(f"{patch_path}:{line}: net {net} is neither in the start DEF nor created by a net line")
            reported.add(net)
    return touched, reported, moved


def check_connectivity(start, final, moved, patch_path):
    wrong = []
    unpatched = []
    keys = set(start.pins) | set(final.pins) | set(moved)
    pinless = start.pinless | final.pinless
    for key in sorted(keys):
        have = final.pins.get(key)
        if pinless and (have is None or start.pins.get(key) is None):
            continue
        if key in moved:
            line, want = moved[key]
            if have != want and key[0] in final.components:
                wrong.append((line, f"{patch_path}:{line}: connect {key[0]} {key[1]} {want}, "
                                    f"and the final DEF has the pin on {describe(have)}"))
        elif start.pins.get(key) != have:
            unpatched.append(f"pin {key[0]} {key[1]} is on {describe(start.pins.get(key))} in the start DEF "
                             f"and on {describe(have)} in the final DEF, and the patch does not connect it")
    fail_list([text for _, text in sorted(wrong)])
    fail_list(unpatched)
    if not wrong and not unpatched:
        passed(f"connectivity: the final DEF equals the start DEF with the {len(moved)} connections of the patch "
               f"({len(final.pins)} pins)")


def lengths_text(start, final, name):
    before = start.nets.get(name, (None, {}, 0, 0))
    after = final.nets.get(name, (None, {}, 0, 0))
    layers = start.layers + sorted((set(before[1]) | set(after[1])) - set(start.layers))
    parts = []
    for layer in layers:
        old, new = before[1].get(layer, 0.0) / start.dbu, after[1].get(layer, 0.0) / final.dbu
        if old or new:
            parts.append(f"{layer} {old:.2f}/{new:.2f}")
    parts.append(f"vias {before[2]}/{after[2]}")
    return "um start/final " + ", ".join(parts)


def changed_nets(start, final):
    bad = start.bad_nets | final.bad_nets
    changed = {}
    for name in (set(start.nets) | set(final.nets)) - bad:
        before, after = start.nets.get(name), final.nets.get(name)
        if before is None:
            changed[name] = "only in the final DEF"
        elif after is None:
            changed[name] = "only in the start DEF"
        elif before[0] != after[0]:
            changed[name] = "wiring changed"
    return changed, bad


def check_wiring(start, final, touched, reported):
    changed, bad = changed_nets(start, final)
    count = len(failures)
    rows = []
    untouched = []
    for name in sorted(changed):
        text = f"net {name}: {changed[name]}"
        if name in touched:
            passed(f"{text}, touched by {touched[name]} ({lengths_text(start, final, name)})")
            rows.append((name, changed[name], touched[name]))
        else:
            untouched.append(f"{text}, and the patch does not touch it ({lengths_text(start, final, name)})")
            rows.append((name, changed[name], "untouched"))
    fail_list(untouched)

    for name in sorted(touched):
        if name in changed or name in bad or name in reported:
            continue
        if name in start.nets:
            fail(f"net {name}: touched by {touched[name]}, and its wiring is unchanged")
            rows.append((name, "wiring unchanged", touched[name]))
        else:
            fail(f"net {name}: touched by {touched[name]}, and in neither DEF")
    if len(failures) == count:
        passed(f"wiring: the {len(changed)} changed nets equal the {len(touched)} nets that the patch touches")
    return rows


def write_report(path, start, final, arguments, rows, elapsed):
    with open(path, "w") as handle:
        handle.write(f"Wiring of {arguments.final}\nagainst {arguments.start} and {arguments.patch}\n")
        handle.write(f"Checked in {elapsed:.1f} s.\n\n")
        if start is not None:
            handle.write(f"{len(start.nets)} and {len(final.nets)} nets, "
                         f"{start.pieces} and {final.pieces} wiring pieces.\n\n")
            width = max([len(row[0]) for row in rows] + [3])
            handle.write(f"{'net':<{width}}  {'layer':<6}  {'start_um':>10}  {'final_um':>10}  status\n")
        for name, status, source in rows:
            before = start.nets.get(name, (None, {}, 0, 0))
            after = final.nets.get(name, (None, {}, 0, 0))
            layers = start.layers + sorted((set(before[1]) | set(after[1])) - set(start.layers))
            for layer in layers:
                old, new = before[1].get(layer, 0.0) / start.dbu, after[1].get(layer, 0.0) / final.dbu
                if old or new:
                    handle.write(f"{name:<{width}}  {layer:<6}  {old:>10.3f}  {new:>10.3f}  {status}, {source}\n")
            handle.write(f"{name:<{width}}  {'vias':<6}  {before[2]:>10}  {after[2]:>10}  {status}, {source}\n")
        handle.write("\n" + "".join(f"{text}\n" for text in findings))
        handle.write(f"wiring check: {len(failures)} failures\n")


# ---------------------------------------------------------------- spoiled copies
def net_lines(path, wanted):
    """Lines of each wanted net statement, by net name."""
    found = {}
    inside = False
    current = None
    with open(path, encoding="ascii") as handle:
        for line in handle:
            words = line.split()
            if not inside:
                inside = words[:1] == ["NETS"]
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[:1] == ["-"]:
                current = unescape(words[1]) if unescape(words[1]) in wanted else None
                if current:
                    found[current] = []
            if current:
                found[current].append(line)
                if words[-1:] == [";"]:
                    current = None
    return found


def rewrite_nets(path, out, replace):
    """Copy path to out, with replace(name, lines) giving each net's lines."""
    inside = False
    current = None
    held = []
    with open(path, encoding="ascii") as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if not inside:
                inside = words[:1] == ["NETS"]
                target.write(line)
                continue
            if words[:2] == ["END", "NETS"]:
                inside = False
            if words[:1] == ["-"]:
                current = unescape(words[1])
                held = []
            if current is None:
                target.write(line)
                continue
            held.append(line)
            if words[-1:] == [";"]:
                target.writelines(replace(current, held))
                current = None


SEGMENT = re.compile(r"^(\s*NEW (met[123]) \( )(\d+) (\d+)( \) \( )(\*|\d+) (\*|\d+)( \)\s*)$")


def spoil_moved(start, final, touched, moved, patch_path, out):
    changed, bad = changed_nets(start, final)
    middle = sorted(name for name in final.nets if name not in touched and name not in changed and name not in bad)
    state = {"done": None}
    candidates = set(middle[len(middle) // 2:])

    def replace(name, lines):
        if state["done"] or name not in candidates:
            return lines
        for index, line in enumerate(lines):
            match = SEGMENT.match(line)
            if not match or (match.group(6) == "*") == (match.group(7) == "*"):
                continue
            layer = match.group(2)
            axis = "X" if match.group(6) == "*" else "Y"
            step = final.steps.get((layer, axis), 1000)
            x, y = int(match.group(3)), int(match.group(4))
            x, y = (x + step, y) if axis == "X" else (x, y + step)
            lines[index] = f"{match.group(1)}{x} {y}{match.group(5)}{match.group(6)} {match.group(7)}{match.group(8)}"
            state["done"] = f"a {layer} wire of net {name} moved by {step} in {axis}"
            break
        return lines

    rewrite_nets(final.path, out, replace)
    if not state["done"]:
        raise DefError("no untouched net with a straight met1 to met3 wire")
    return state["done"]


def spoil_dropped(start, final, touched, moved, patch_path, out):
    changed, _ = changed_nets(start, final)
    names = sorted(name for name in touched if changed.get(name) == "wiring changed"
                   and start.nets[name][3] and final.nets[name][3])
    if not names:
        raise DefError("no touched net with wiring in both DEFs")
    name = names[0]

    def wiring_start(lines):
        for index, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["+"] and len(words) > 1 and words[1] in WIRING_KINDS:
                return index
        raise DefError(f"net {name}: no line opens its wiring")

    old = net_lines(start.path, {name})[name]
    old_wiring = old[wiring_start(old):]

    def replace(current, lines):
        return lines[:wiring_start(lines)] + old_wiring if current == name else lines

    rewrite_nets(final.path, out, replace)
    return f"net {name} takes its wiring from the start DEF"


def spoil_elsewhere(start, final, touched, moved, patch_path, out):
    pins = sorted(key for key, net in final.pins.items()
                  if net in touched and start.pins.get(key) == net and key not in moved and key[0] != "PIN")
    if not pins:
        raise DefError("no pin of a touched net outside the patch")
    instance, pin = pins[0]
    home = final.pins[pins[0]]
    others = sorted(name for name in touched if name in final.nets and name != home)
    if not others:
        raise DefError("no second touched net")
    with open(patch_path) as handle:
        text = handle.read()
    with open(out, "w") as handle:
        handle.write(text.rstrip("\n") + f"\n\nconnect {instance} {pin} {others[0]}\n")
    return f"connect {instance} {pin} {others[0]} added, the pin stays on {home}"


def spoil_unpatched(start, final, touched, moved, patch_path, out):
    changed, bad = changed_nets(start, final)
    eligible = {name for name in final.nets if name not in touched and name not in changed and name not in bad}
    state = {"pin": None, "from": None, "done": None}
    order = sorted(eligible)
    candidates = set(order[len(order) // 2:])
    connection = re.compile(r"\( (\S+) (\S+) \) ")

    def replace(name, lines):
        if state["done"] or name not in candidates:
            return lines
        if state["pin"] is None:
            matches = [match for match in connection.finditer(lines[0]) if match.group(1) != "PIN"]
            if len(matches) >= 2:
                state["pin"] = matches[-1].group(0)
                state["from"] = name
                lines[0] = lines[0].replace(state["pin"], "", 1)
            return lines
        words = lines[0].split(None, 2)
        lines[0] = lines[0].replace(f"- {words[1]} ", f"- {words[1]} {state['pin']}", 1)
        state["done"] = f"pin {state['pin'].strip()} moved from net {state['from']} to net {name}"
        return lines

    rewrite_nets(final.path, out, replace)
    if not state["done"]:
        raise DefError("no two untouched nets to move a pin between")
    return state["done"]


SPOILS = {
    "moved": (spoil_moved, ".def"),
    "dropped": (spoil_dropped, ".def"),
    "elsewhere": (spoil_elsewhere, ".txt"),
    "unpatched": (spoil_unpatched, ".def"),
}


# ---------------------------------------------------------------- main
def read_both(paths, jobs):
    if jobs > 1:
        with ProcessPoolExecutor(max_workers=2) as pool:
            return list(pool.map(read_layout, paths))
    return [read_layout(path) for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Nets rewired by an ECO against its patch file.")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", help="table of the changed nets")
    parser.add_argument("--jobs", type=int, default=2, help="1 reads the two DEFs one after the other")
    parser.add_argument("--spoil", nargs="+", choices=sorted(SPOILS),
                        help="write a spoiled copy of the final DEF or the patch for each case, then stop")
    parser.add_argument("--out", help="folder of the copies written with --spoil")
    arguments = parser.parse_args()
    if bool(arguments.spoil) != bool(arguments.out):
        parser.error("--spoil and --out go together")
    begin = time.time()

    missing = [path for path in (arguments.start, arguments.final, arguments.patch) if not os.path.isfile(path)]
    for path in missing:
        fail(f"{path}: missing")
    if missing:
        return finish(arguments, None, None, [], begin)

    patch = read_patch(arguments.patch)
    start, final = read_both([arguments.start, arguments.final], arguments.jobs)
    for layout, label in ((start, "start"), (final, "final")):
        for text in layout.fatal:
            fail(text)
        fail_list(layout.errors)
        if not layout.fatal and not layout.errors:
            passed(f"{label} DEF {layout.path}: {len(layout.nets)} nets, {len(layout.pins)} pins, "
                   f"{layout.pieces} wiring pieces, read in {layout.seconds:.1f} s")
    if start.fatal or final.fatal or patch is None:
        return finish(arguments, None, None, [], begin)

    created, connects = patch
    passed(f"patch {arguments.patch}: {len(created)} nets created, {len(connects)} connections")
    check_sections(start, final)
    touched, reported, moved = check_patch(start, final, created, connects, arguments.patch)
    check_connectivity(start, final, moved, arguments.patch)
    rows = check_wiring(start, final, touched, reported)

    if arguments.spoil:
        if failures:
            print("check_wiring: the inputs fail before they are spoiled", file=sys.stderr)
            return 1
        for case in arguments.spoil:
            function, suffix = SPOILS[case]
            out = os.path.join(arguments.out, case + suffix)
            try:
                done = function(start, final, touched, moved, arguments.patch, out)
            except DefError as error:
                print(f"check_wiring: error: {case}: {error}", file=sys.stderr)
                return 1
            print(f"check_wiring: {out}: {done}")
        return 0
    return finish(arguments, start, final, rows, begin)


def finish(arguments, start, final, rows, begin):
    elapsed = time.time() - begin
    if arguments.report and not arguments.spoil:
        write_report(arguments.report, start, final, arguments, rows, elapsed)
    print(f"wiring check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
