#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan targets
# ============================================================================

import argparse
import math
import re
import sys

# ---------------------------------------------------------------- targets
TARGET_DENSITY = 0.55
DENSITY_BAND = (0.50, 0.60)
REGION_LIMIT = 0.65
KEEPOUT_SIZE = 450.0
SIGNAL_LAYERS = "met1-met4"
GRID_LAYERS = {"met1", "met4", "met5"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
UNSCANNED = re.compile(r"^u_clkrst\.")
EDGE_TOLERANCE = 2.0
ROW_MIN_WIDTH = 14.0

# Pin sides by interface; the keep-out edge is its east face.
PIN_SIDES = [
    ("west", ["chn_*"]),
    ("east", ["dmd_*"]),
    ("north", ["apb_*", "pclk", "presetn", "rst_n"]),
    ("south", ["scan_*"]),
    ("keepout", ["clk_ais", "clk_vde"]),
]
PIN_COLUMNS = ["port", "interface", "edge", "order", "layer", "offset", "inset", "width", "height"]
PIN_TOLERANCE = 0.05

# DEF orientations: R0 is N, MX is FS, R90 is W.
LANE = re.compile(r"^u_sequencer\..*lane[^0-9]*([0-9]+)")
MACRO_ORIENTS = [
    (re.compile(r"^u_ingress\."), "FS"),
    (re.compile(r"^u_covariance\..*bank[^0-9]*0"), "N"),
    (re.compile(r"^u_covariance\..*bank[^0-9]*1"), "FS"),
    (re.compile(r"^u_burst\."), "W"),
]
TURNED = {"W", "E", "FW", "FE"}

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def passed(text):
    print("pass " + text)


# ---------------------------------------------------------------- readers
def read_settings(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_outer_ring(paths, macro, pin):
    """Centre of the met4 ring of a macro pin that lies farthest along x."""
    outer = None
    for path in paths:
        name = current_pin = layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["PIN"]:
                current_pin = words[1]
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and name == macro and current_pin == pin and layer == "met4":
                x0, x1 = float(words[1]), float(words[3])
                if outer is None or x0 > outer[0]:
                    outer = (x0, x1)
    if outer is None:
        sys.exit(f"check_floorplan: no met4 ring on {macro}/{pin}")
    return (outer[0] + outer[1]) / 2


def read_regions(path):
    regions = []
    for line in open(path):
        words = line.split()
        if len(words) == 6:
            regions.append((words[0], words[1], [float(value) for value in words[2:]]))
    if not regions:
        sys.exit(f"check_floorplan: no regions in {path}")
    return regions


def read_def(path):
    design = {"components": {}, "pins": {}, "pin_sizes": {}, "blockages": [], "special": [], "rows": [], "routed": set()}
    section = None
    units = 1000.0
    current = None
    statement = ""
    for raw in open(path):
        line = raw.strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            sites = int(words[words.index("DO") + 1]) if "DO" in words else 1
            step = float(words[words.index("STEP") + 1]) / units if "STEP" in words else 0.46
            design["rows"].append((float(words[3]) / units, float(words[4]) / units, sites * step))
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and section is None:
            section = words[0]
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line
        if not line.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            if match:
                name = match.group(1).replace("\\", "")
                design["components"][name] = (match.group(2), float(match.group(4)) / units,
                                              float(match.group(5)) / units, match.group(6))
            elif text.startswith("-"):
                fail(f"component not placed: {text[:80]}")
        elif section == "PINS":
            name = re.match(r"-\s+(\S+)", text).group(1).replace("\\", "")
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", text)
            use = re.search(r"\+\s+USE\s+(\S+)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if not layer or not place:
                fail(f"pin {name} has no layer, shape or unturned place")
                continue
            # The centre is the point plus the middle of the shape, for unturned (N) pins only.
            x0, y0, x1, y1 = [float(value) for value in layer.groups()[1:]]
            design["pins"][name] = (layer.group(1), (float(place.group(1)) + (x0 + x1) / 2) / units,
                                    (float(place.group(2)) + (y0 + y1) / 2) / units)
            design["pin_sizes"][name] = ((x1 - x0) / units, (y1 - y0) / units)
        elif section == "BLOCKAGES":
            layer = re.search(r"-\s+LAYER\s+(\S+)", text)
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                box = [float(value) / units for value in rect]
                kind = layer.group(1) if layer else "placement"
                soft = "PARTIAL" in text or "SOFT" in text
                design["blockages"].append((kind, box, soft))
        elif section == "SPECIALNETS":
            for part in re.split(r"\s(?=NEW\s|\+\s+ROUTED\s|\+\s+FIXED\s)", text):
                wire = re.search(r"(?:NEW|ROUTED|FIXED)\s+(\S+)\s+(\d+)(.*)", part)
                if not wire:
                    continue
                layer, width = wire.group(1), float(wire.group(2)) / units
                shape = re.search(r"SHAPE\s+(\S+)", wire.group(3))
                strap = width > 0 and shape is not None and shape.group(1) in ("STRIPE", "FOLLOWPIN", "RING")
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", wire.group(3))
                resolved = []
                for x, y in points:
                    last = resolved[-1] if resolved else (0.0, 0.0)
                    resolved.append((last[0] if x == "*" else float(x) / units,
                                     last[1] if y == "*" else float(y) / units))
                if resolved:
                    xs = [point[0] for point in resolved]
                    ys = [point[1] for point in resolved]
                    # Special wires end flush with their end points.
                    half = width / 2.0
                    along_x = half if min(xs) == max(xs) else 0.0
                    along_y = half if min(ys) == max(ys) else 0.0
                    design["special"].append((layer, (min(xs) - along_x, min(ys) - along_y,
                                                      max(xs) + along_x, max(ys) + along_y), strap))
        elif section == "NETS":
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
                design["routed"].add(layer)
    return design


def read_pin_order(path):
    """Rows by port, or None when the table cannot be read whole."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"pin order {path}: {error.strerror}")
        return None
    rows = {}
    header = False
    readable = True
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words == PIN_COLUMNS:
            header = True
            continue
        try:
            port, interface, edge, order, layer = words[:5]
            offset, inset, width, height = [float(value) for value in words[5:]]
            order = int(order)
        except ValueError:
            port = None
        if port is None or not header:
            fail(f"pin order line {number} not understood: {line.strip()[:80]}")
            readable = False
        elif port in rows:
            fail(f"pin order names {port} twice")
            readable = False
        else:
            rows[port] = {"edge": edge, "order": order, "layer": layer, "offset": offset, "inset": inset,
                          "size": (width, height)}
    if readable and not rows:
        fail(f"pin order {path} holds no pins")
    return rows if readable and rows else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(a, b, slack=0.01):
    return a[0] <= b[0] + slack and a[1] <= b[1] + slack and a[2] >= b[2] - slack and a[3] >= b[3] - slack


# ---------------------------------------------------------------- checks
def check_settings(settings):
    expected = {
        "target_density": [str(TARGET_DENSITY)],
        "keepout_size": [str(KEEPOUT_SIZE)],
        "signal_layers": [SIGNAL_LAYERS],
    }
    for key, value in expected.items():
        if settings.get(key) != value:
            fail(f"setting {key} is {settings.get(key)}, target {value}")
        else:
            passed(f"setting {key} {' '.join(value)}")


def check_outline(design, settings):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["die_aspect"][0])
    limit = float(settings["die_area_limit"][0])
    if abs(width / height - aspect) > 1e-6 or width * height > limit:
        fail(f"outline {width} x {height} um is not {aspect}:1 within {limit / 1e6:.1f} mm2")
    else:
        passed(f"outline {width:.2f} x {height:.2f} um, 3:2, {width * height / 1e6:.3f} mm2")


def check_density(design, regions, sizes):
    centres = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        if master == SRAM or "tapvpwrvgnd" in master or "__fill" in master or "__decap" in master:
            continue
        width, height = sizes[master]
        centres.append((x + width / 2.0, y + height / 2.0, width * height))
    total_cells = 0.0
    total_area = 0.0
    for kind, name, box in regions:
        area = sum(cell for x, y, cell in centres if box[0] <= x < box[2] and box[1] <= y < box[3])
        box_area = (box[2] - box[0]) * (box[3] - box[1])
        density = area / box_area
        print(f"     density {kind:7s} {name:14s} {density:.3f}")
        if kind == "open":
            total_cells += area
            total_area += box_area
            if density > REGION_LIMIT:
                fail(f"region {name} density {density:.3f} over {REGION_LIMIT}")
        elif kind == "keepout" and area > 0:
            fail("cells in the keep-out")
    overall = total_cells / total_area
    if not DENSITY_BAND[0] <= overall <= DENSITY_BAND[1]:
        fail(f"open-region density {overall:.3f} outside {DENSITY_BAND} (target {TARGET_DENSITY})")
    else:
        passed(f"open-region density {overall:.3f} (target {TARGET_DENSITY})")


def check_keepout(design, sizes):
    die = design["die"]
    keepout = (die[0], die[3] - KEEPOUT_SIZE, die[0] + KEEPOUT_SIZE, die[3])
    kinds = {kind for kind, box, soft in design["blockages"] if covers(box, keepout) and not soft}
    for kind in ["placement", "met1", "met2", "met3", "met4", "met5"]:
        if kind not in kinds:
            fail(f"keep-out has no {kind} blockage")
    if {"placement", "met1", "met2", "met3", "met4", "met5"} <= kinds:
        passed("keep-out blocked for placement and met1 to met5")
    inside = [name for name, (master, x, y, orient) in design["components"].items()
              if overlaps((x, y, x + sizes.get(master, (0, 0))[0], y + sizes.get(master, (0, 0))[1]), keepout)]
    if inside:
        fail(f"{len(inside)} instances in the keep-out, such as {inside[0]}")
    grid = [layer for layer, box, strap in design["special"] if overlaps(box, keepout)]
    if grid:
        fail(f"{len(grid)} grid shapes in the keep-out, on {sorted(set(grid))}")
    rows = [row for row in design["rows"] if keepout[0] <= row[0] < keepout[2] and keepout[1] <= row[1] < keepout[3]]
    if rows:
        fail(f"{len(rows)} rows start in the keep-out")
    if not inside and not grid and not rows:
        passed("keep-out free of cells, rows and grid")
    short = [row for row in design["rows"] if row[2] < ROW_MIN_WIDTH]
    if short:
        fail(f"{len(short)} rows under {ROW_MIN_WIDTH} um, such as one at {short[0][:2]}")
    else:
        passed(f"{len(design['rows'])} rows, none under {ROW_MIN_WIDTH} um")


def pin_place(edge, offset, inset, die, keepout):
    """Pin centre and its offset along the edge, from the south or west end."""
    if edge == "west":
        return (die[0] + inset, offset)
    if edge == "east":
        return (die[2] - inset, offset)
    if edge == "north":
        return (offset, die[3] - inset)
    if edge == "south":
        return (offset, die[1] + inset)
    if edge == "keepout":
        return (keepout[2] + inset, offset)
    return None


def check_pins(design, regions, pin_order):
    die = design["die"]
    box = {name: values for kind, name, values in regions}
    keepout = box["keepout"]
    rules = {
        "west": lambda layer, x, y: abs(x - die[0]) < EDGE_TOLERANCE
        and box["lane_channel"][1] <= y <= box["lane_channel"][3],
        "east": lambda layer, x, y: abs(x - die[2]) < EDGE_TOLERANCE,
        "north": lambda layer, x, y: abs(y - die[3]) < EDGE_TOLERANCE,
        "south": lambda layer, x, y: abs(y - die[1]) < EDGE_TOLERANCE,
        "keepout": lambda layer, x, y: layer == "met3"
        and abs(x - keepout[2]) < 2 * EDGE_TOLERANCE and keepout[1] <= y <= keepout[3],
    }
    claimed = {}
    for edge, patterns in PIN_SIDES:
        side = "keep-out east face" if edge == "keepout" else edge
        names = [name for name in design["pins"]
                 if any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) for pattern in patterns)]
        if not names:
            fail(f"no pins for the {side} side ({' '.join(patterns)})")
            continue
        wrong = [name for name in names if not rules[edge](*design["pins"][name])]
        if wrong:
            fail(f"{len(wrong)} of {len(names)} pins off the {side} side, such as {wrong[0]} at {design['pins'][wrong[0]]}")
        else:
            passed(f"{len(names)} pins on the {side} side")
        claimed.update({name: edge for name in names})
    for name, (layer, x, y) in design["pins"].items():
        if name not in claimed:
            fail(f"pin {name} belongs to no side")
        if layer not in ("met2", "met3", "met4"):
            fail(f"pin {name} on {layer}")

    # Pin order: the table's own order, then every placed pin against its row.
    if pin_order is None:
        return
    count = len(failures)
    for edge in sorted({row["edge"] for row in pin_order.values()}):
        ports = sorted((row["offset"], port) for port, row in pin_order.items() if row["edge"] == edge)
        wrong = [port for rank, (offset, port) in enumerate(ports, start=1) if pin_order[port]["order"] != rank]
        if wrong:
            fail(f"pin order of the {edge} edge does not follow its offsets, such as {wrong[0]}")
    compared = []
    for port, row in sorted(pin_order.items()):
        if port not in design["pins"]:
            fail(f"pin order names {port}, which is no pin of the layout")
        elif row["edge"] != claimed.get(port, row["edge"]):
            fail(f"pin order puts {port} on the {row['edge']} edge, target {claimed[port]}")
        elif pin_place(row["edge"], row["offset"], row["inset"], die, keepout) is None:
            fail(f"pin order puts {port} on an unknown edge {row['edge']}")
        else:
            compared.append(port)
    unlisted = [name for name in design["pins"] if name not in pin_order]
    if unlisted:
        fail(f"{len(unlisted)} of {len(design['pins'])} pins not in the pin order, such as {unlisted[0]}")
    moved = []
    relayered = []
    resized = []
    for port in compared:
        row = pin_order[port]
        place = pin_place(row["edge"], row["offset"], row["inset"], die, keepout)
        layer, x, y = design["pins"][port]
        size = design["pin_sizes"][port]
        if abs(x - place[0]) > PIN_TOLERANCE or abs(y - place[1]) > PIN_TOLERANCE:
            moved.append(f"{port} at ({x:.3f}, {y:.3f}), pin order ({place[0]:.3f}, {place[1]:.3f})")
        if layer != row["layer"]:
            relayered.append(f"{port} on {layer}, pin order {row['layer']}")
        if any(abs(placed - wanted) > PIN_TOLERANCE for placed, wanted in zip(size, row["size"])):
            resized.append(f"{port} {size[0]:.3f} x {size[1]:.3f} um, pin order {row['size'][0]:.3f} x {row['size'][1]:.3f}")
    if moved:
        fail(f"{len(moved)} of {len(compared)} pins off their pin-order place, such as {moved[0]}")
    if relayered:
        fail(f"{len(relayered)} of {len(compared)} pins off their pin-order layer, such as {relayered[0]}")
    if resized:
        fail(f"{len(resized)} of {len(compared)} pins off their pin-order size, such as {resized[0]}")
    if len(failures) == count:
        passed(f"{len(pin_order)} pins at their pin-order edge, order, layer, offset and size")


def check_macros(design, sizes, settings, ring_centre):
    macros = {name: values for name, values in design["components"].items() if values[0] == SRAM}
    if len(macros) < 9:
        fail(f"only {len(macros)} SRAM macros")
    pitch = float(settings["macro_top_pitch"][0])
    offset = float(settings["macro_top_offset"][0])
    strap_pitch = float(settings["met5_pitch"][0])
    strap_offset = float(settings["met5_offset"][0])
    lanes = [name for name in macros if LANE.search(name)]
    south_weights = len(lanes) if len(lanes) <= 3 else math.ceil(len(lanes) / 2)
    rows = [row for row in design["rows"]]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 2.72)
    boxes = []
    for name, (master, x, y, orient) in sorted(macros.items()):
        lane = LANE.search(name)
        if lane:
            rules = ["N" if int(lane.group(1)) < south_weights else "FS"]
        else:
            rules = [want for pattern, want in MACRO_ORIENTS if pattern.search(name)]
        width, height = sizes[SRAM][::-1] if orient in TURNED else sizes[SRAM]
        if not rules:
            fail(f"macro {name} has no orientation target")
        elif orient != rules[0]:
            fail(f"macro {name} is {orient}, target {rules[0]}")
        if round(x * 1000) % 5 or round(y * 1000) % 5:
            fail(f"macro {name} off the manufacturing grid")
        if orient in TURNED:
            # Turned by 90 degrees, the outer VPWR ring runs along a VPWR strap.
            ring = y + ring_centre - core[1] - strap_offset
            steps = ring / strap_pitch
            if abs(steps - round(steps)) > 1e-3:
                fail(f"macro {name} VPWR ring at {y + ring_centre:.3f} off the met5 VPWR straps")
        else:
            top = y + height
            steps = (top - offset) / pitch
            if abs(steps - round(steps)) > 1e-3:
                fail(f"macro {name} top edge {top:.3f} not on {pitch} k + {offset}")
        box = (x, y, x + width, y + height)
        for other in boxes:
            if overlaps(box, other):
                fail(f"macro {name} overlaps another")
        if not covers(design["die"], box):
            fail(f"macro {name} outside the die")
        clearances = (box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if any(0.01 < clearance < ROW_MIN_WIDTH for clearance in clearances):
            fail(f"macro {name} leaves under {ROW_MIN_WIDTH} um to the core edge: {min(clearances):.2f}")
        boxes.append(box)
    if not [text for text in failures if text.startswith("macro")]:
        passed(f"{len(macros)} macros oriented, on grid, apart and inside the die")


def check_layers(design):
    high = sorted(layer for layer in design["routed"] if layer in ("met5",))
    if high:
        fail(f"signal wires on {high}")
    else:
        passed("no signal wire above met4")
    # Via stacks and their fill patches on met2 and met3 are no straps.
    layers = {layer for layer, box, strap in design["special"] if strap}
    extra = layers - GRID_LAYERS
    if extra:
        fail(f"grid shapes on {sorted(extra)}")
    elif not {"met4", "met5"} <= layers:
        fail(f"grid lacks straps: layers {sorted(layers)}")
    else:
        passed("grid on met1 rails and met4, met5 straps")


def check_scan(design, settings):
    prefix = settings.get("spare_prefix", [""])[0]
    if not prefix:
        fail("settings give no spare_prefix")
        return
    spares = {name: values for name, values in design["components"].items() if name.startswith(prefix)}
    plain = [name for name, values in design["components"].items()
             if re.match(r"sky130_fd_sc_hd__df", values[0]) and not UNSCANNED.match(name) and name not in spares]
    if plain:
        fail(f"{len(plain)} flops not swapped to scan, such as {plain[0]}")
    else:
        scanned = sum(1 for values in design["components"].values() if re.match(r"sky130_fd_sc_hd__sdf", values[0]))
        passed(f"{scanned} scan flops; clock-mux, reset-synchronizer and spare flops plain")
    scan_spares = sorted(name for name, values in spares.items() if re.match(r"sky130_fd_sc_hd__sdf", values[0]))
    if not spares:
        fail(f"no spare cells named {prefix}*")
    elif scan_spares:
        fail(f"{len(scan_spares)} spare cells are scan flops, such as {scan_spares[0]}")
    else:
        flops = sum(1 for values in spares.values() if re.match(r"sky130_fd_sc_hd__df", values[0]))
        passed(f"{len(spares)} spare cells, {flops} of them plain flops")


def check_sources(path, design):
    die = design["die"]
    keepout = (die[0], die[3] - KEEPOUT_SIZE, die[0] + KEEPOUT_SIZE, die[3])
    text = open(path).read()
    nets = re.findall(r"^sources\.(\w+)\s*=\s*\[(.*)\]\s*$", text, re.M)
    if len(nets) != 2:
        fail(f"{path}: {len(nets)} source lists, expected VPWR and VGND")
        return
    for net, body in nets:
        points = re.findall(r'\["(met[45])",\s*(-?[\d.]+),\s*(-?[\d.]+)\]', body)
        if not points or len(points) != body.count("["):
            fail(f"{net} sources unread or empty")
            continue
        wrong = []
        for layer, x, y in points:
            x, y = float(x), float(y)
            on_side = (layer == "met5" and (abs(x - die[0]) < 1e-3 or abs(x - die[2]) < 1e-3)) or \
                      (layer == "met4" and (abs(y - die[1]) < 1e-3 or abs(y - die[3]) < 1e-3))
            if not on_side or (keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]):
                wrong.append((layer, x, y))
        if wrong:
            fail(f"{len(wrong)} {net} sources off a strap edge or in the keep-out, such as {wrong[0]}")
        else:
            passed(f"{len(points)} {net} sources on the die edges")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    regions = read_regions(args.regions)
    design = read_def(args.def_file)
    if "die" not in design or not design["components"]:
        sys.exit(f"check_floorplan: {args.def_file} has no die or no components")

    check_settings(settings)
    check_outline(design, settings)
    check_density(design, regions, sizes)
    check_keepout(design, sizes)
    check_pins(design, regions, read_pin_order(args.pin_order))
    check_macros(design, sizes, settings, read_outer_ring(args.lef, SRAM, "vccd1"))
    check_layers(design)
    check_scan(design, settings)
    check_sources(args.sources, design)

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
