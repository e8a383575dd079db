#!/usr/bin/env python3
# ============================================================================
# netlist_names.py : nets and instances that share a name
# ============================================================================

import argparse
import re
import sys

# A module may not declare a net and an instance under one name, yet some
# netlist readers accept it. An escaped name is the same identifier as the
# plain one with equal text (\clock_repeater_0 and clock_repeater_0).
CLASH_TEXT = "names both a net and an instance"

# Escaped names, comments, attributes and strings are blanked to runs of one
# character of the same length, so that offsets stay those of the file and
# a ';' or '(' inside them cannot end a statement.
HIDDEN = re.compile(r'\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|"(?:\\.|[^"\\\n])*"', re.S)
ESCAPED_MARK = "\x01"
BLANK_MARK = " "

NAME = r"(?:[A-Za-z_][A-Za-z0-9_$]*|\x01+)"
STATEMENT = re.compile(r"[^;]*;")
LEADING_END = re.compile(r"\s*(?:endmodule\b\s*)*")
FIRST_WORD = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
MODULE = re.compile(rf"module\s+({NAME})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(?:\((.*)\))?\s*;$", re.S)
DECLARATION = re.compile(r"(?:\s*(?:wire|reg|tri|logic|signed|unsigned|scalared|vectored)\b|\s*\[[^\]]*\])*(.*);$", re.S)
ITEM = re.compile(rf"\s*({NAME})\s*(?:\[[^\]]*\]\s*)*(?:=.*)?$", re.S)
PORT_ITEM = re.compile(rf"(?:\s*(?:input|output|inout|wire|reg|tri|logic|signed)\b|\s*\[[^\]]*\])*\s*({NAME})\s*$", re.S)
INSTANCE = re.compile(rf"({NAME})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({NAME})\s*(?:\[[^\]]*\]\s*)?\(", re.S)
INNER_GROUP = re.compile(r"\([^()]*\)")

NET_KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "tri0", "tri1", "uwire",
                "supply0", "supply1", "logic"}
SKIPPED_KEYWORDS = {"assign", "parameter", "localparam", "defparam", "timeunit", "timeprecision"}


class NetlistNameError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.instances = {}


def hide(match):
    text = match.group()
    if text.startswith("\\"):
        return ESCAPED_MARK * len(text)
    return "".join("\n" if character == "\n" else BLANK_MARK for character in text)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


# ---------------------------------------------------------------- reader
def read_names(text, path="netlist"):
    """Modules of a structural netlist with the offsets of their nets and instances."""
    shown = HIDDEN.sub(hide, text)

    def name_at(start, end):
        if shown[start] == ESCAPED_MARK:
            return text[start + 1:end]
        return text[start:end]

    def unparsed(offset, what):
        snippet = " ".join(text[offset:offset + 80].split())
        return NetlistNameError(f"{path}:{line_of(text, offset)}: {what} not understood: {snippet}")

    modules = []
    module = None
    end = 0
    for match in STATEMENT.finditer(shown):
        end = match.end()
        body = match.group()
        skip = LEADING_END.match(body).end()
        if skip and body[:skip].strip():
            module = None
        offset = match.start() + skip
        body = body[skip:]
        word = FIRST_WORD.match(body)
        keyword = word.group() if word else ""

        if keyword == "module":
            header = MODULE.match(body)
            if not header:
                raise unparsed(offset, "module header")
            module = Module(name_at(offset + header.start(1), offset + header.end(1)))
            modules.append(module)
            ports = header.group(2)
            if ports and ports.strip():
                start = offset + header.start(2)
                position = 0
                for item in ports.split(","):
                    port = PORT_ITEM.match(item)
                    if not port:
                        raise unparsed(start + position, "port list entry")
                    if port.group(1) not in NET_KEYWORDS:
                        begin = start + position + port.start(1)
                        module.nets.setdefault(name_at(begin, start + position + port.end(1)), begin)
                    position += len(item) + 1
            continue

        if module is None:
            raise unparsed(offset, "statement outside a module")

        if keyword in NET_KEYWORDS:
            rest = DECLARATION.match(body, word.end())
            position = rest.start(1)
            for item in rest.group(1).split(","):
                declared = ITEM.match(item)
                if not declared or "=" in item and "," in rest.group(1):
                    raise unparsed(offset, "declaration")
                begin = offset + position + declared.start(1)
                module.nets.setdefault(name_at(begin, offset + position + declared.end(1)), begin)
                position += len(item) + 1
            continue

        if keyword in SKIPPED_KEYWORDS:
            continue

        instance = INSTANCE.match(body)
        if not instance:
            raise unparsed(offset, "statement")
        connections = body[instance.end() - 1:-1]
        while True:
            reduced = INNER_GROUP.sub("", connections)
            if reduced == connections:
                break
            connections = reduced
        if connections.strip():
            raise unparsed(offset, "instance")
        begin = offset + instance.start(2)
        name = name_at(begin, offset + instance.end(2))
        if name in module.instances:
            raise NetlistNameError(f"{path}:{line_of(text, begin)}: module {module.name}: instance {name} appears "
                                   f"twice (line {line_of(text, module.instances[name])})")
        module.instances[name] = begin

    if shown[end:].strip() not in ("endmodule", ""):
        raise unparsed(end, "end of file")
    if not modules:
        raise NetlistNameError(f"{path}: no module")
    return modules


def shared_names(modules, text):
    """(module, name, net line, instance line) of every name shared by a net and an instance."""
    found = []
    for module in modules:
        for name in sorted(module.nets.keys() & module.instances.keys()):
            found.append((module.name, name, line_of(text, module.nets[name]), line_of(text, module.instances[name])))
    return found


def check_text(text, path="netlist", modules=None):
    """Raise NetlistNameError when a module declares a net and an instance of one name."""
    found = shared_names(modules if modules is not None else read_names(text, path), text)
    if found:
        module, name, net_line, instance_line = found[0]
        more = f"; {len(found)} shared names in all" if len(found) > 1 else ""
        raise NetlistNameError(f"{path}: module {module}: {name} {CLASH_TEXT} "
                               f"(lines {net_line} and {instance_line}){more}")


def check_file(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistNameError(f"cannot read {path}: {error}")
    check_text(text, path)
    return text


# ---------------------------------------------------------------- spoiled copy
def spoil(text, path):
    """Copy in which one net driven from an X pin takes its driver's name, written escaped."""
    modules = read_names(text, path)
    shown = HIDDEN.sub(hide, text)
    module = modules[0]
    output = re.compile(r"\.X\s*\(\s*([A-Za-z_][A-Za-z0-9_$]*)\s*\)")
    for name, begin in sorted(module.instances.items()):
        if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            continue
        close = shown.index(";", begin)
        driven = output.search(shown, begin, close)
        if not driven or driven.group(1) in module.instances:
            continue
        net = driven.group(1)
        pattern = re.compile(rf"(?<![A-Za-z0-9_$\x01]){re.escape(net)}(?![A-Za-z0-9_$])")
        pieces = []
        last = 0
        for use in pattern.finditer(shown):
            pieces.append(text[last:use.start()])
            pieces.append(f"\\{name} ")
            last = use.end()
        pieces.append(text[last:])
        return "".join(pieces), net, name
    raise NetlistNameError(f"{path}: no instance with a plain name that drives a net from pin X")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Nets and instances that share a name.")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--spoil", metavar="COPY", help="write a copy of the one netlist with a shared name")
    arguments = parser.parse_args()
    if arguments.spoil and len(arguments.netlists) != 1:
        parser.error("--spoil takes one netlist")

    if arguments.spoil:
        try:
            text = check_file(arguments.netlists[0])
            spoiled, net, name = spoil(text, arguments.netlists[0])
            with open(arguments.spoil, "w") as handle:
                handle.write(spoiled)
        except (NetlistNameError, OSError) as error:
            print(f"netlist_names: error: {error}", file=sys.stderr)
            return 1
        print(f"netlist_names: net {net} renamed \\{name} after the instance that drives it, in {arguments.spoil}")
        return 0

    failures = 0
    for path in arguments.netlists:
        try:
            with open(path) as handle:
                text = handle.read()
            modules = read_names(text, path)
            check_text(text, path, modules)
        except (NetlistNameError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        nets = sum(len(module.nets) for module in modules)
        instances = sum(len(module.instances) for module in modules)
        print(f"pass {path}: {nets} nets and {instances} instances in {len(modules)} modules, no name shared")
    print(f"netlist names: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
