#!/usr/bin/env python3
# ============================================================================
# metal_holes.py : holes in routed metal below the minimum hole area
# ============================================================================
"""List the holes in the routed metal of a DEF that break the kit's
minimum hole area, each with the net whose wires enclose it, one line
'LAYER NET X1 Y1 X2 Y2' in microns. The router does not check hole area,
so a wire that loops back on itself through a via and a patch can leave
one. A hole that no single net encloses is reported and fails the run."""

import argparse
import sys

import klayout.db as db

# Minimum hole area in um2 by routing layer (sky130 rules m1.7 to m5.7)
MIN_HOLE_AREA = {"met1": 0.14, "met2": 0.14, "met3": 0.2, "met4": 0.2, "met5": 0.14}

NET_PROPERTY = "NET"


def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_files
    config.net_property_name = NET_PROPERTY
    config.produce_net_names = True
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def layer_indexes(layout, name):
    return [index for index in layout.layer_indexes() if layout.get_info(index).name.split(".")[0] == name]


def enclosing_nets(layout, top, indexes, hole):
    search = hole.bbox().enlarged(1, 1)
    nets = set()
    for index in indexes:
        shapes = top.begin_shapes_rec_touching(index, search)
        while not shapes.at_end():
            shape = shapes.shape()
            net = shape.property(NET_PROPERTY)
            if net is not None and shape.polygon is not None:
                polygon = shape.polygon.transformed(shapes.trans())
                if db.Region(polygon).interacting(db.Region(search)).count() > 0:
                    nets.add(str(net))
            shapes.next()
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_layout(args.def_file, args.lef)
    top = layout.top_cell()
    dbu = layout.dbu
    lines = []
    failures = 0
    for layer, min_area in MIN_HOLE_AREA.items():
        indexes = layer_indexes(layout, layer)
        if not indexes:
            print(f"metal_holes: FAIL no shapes on {layer} in {args.def_file}")
            failures += 1
            continue
        metal = db.Region()
        for index in indexes:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
        metal.merge()
        holes = metal.holes()
        small = [hole for hole in holes.each() if hole.area() * dbu * dbu < min_area]
        print(f"metal_holes: {layer}: {holes.count()} holes, {len(small)} under {min_area} um2")
        for hole in small:
            box = hole.bbox()
            nets = enclosing_nets(layout, top, indexes, hole)
            where = f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}"
            if len(nets) != 1 or not hole.is_box():
                print(f"metal_holes: FAIL {layer} hole at {where} enclosed by nets {sorted(nets)}")
                failures += 1
                continue
            net = nets.pop()
            print(f"metal_holes: {layer} hole of {hole.area() * dbu * dbu:.4f} um2 at {where} in net {net}")
            lines.append(f"{layer} {net} {where}")
    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    print(f"metal_holes: {len(lines)} holes to fill, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
