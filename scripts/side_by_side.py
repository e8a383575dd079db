#!/usr/bin/env python3
# ============================================================================
# side_by_side.py : two pictures of equal height in one PNG
# ============================================================================
#
# Runs in the kit's Python, whose klayout module reads and writes PNG. The
# left picture is placed first, then a white gap, then the right one.

import argparse
import sys

import klayout.lay as lay

GAP = 12
WHITE = 0xFFFFFFFF


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--left", required=True)
    parser.add_argument("--right", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    left = lay.PixelBuffer.read_png(arguments.left)
    right = lay.PixelBuffer.read_png(arguments.right)
    if left.height() != right.height() or left.width() == 0 or right.width() == 0:
        print(f"side_by_side: pictures of {left.width()} x {left.height()} and "
              f"{right.width()} x {right.height()} do not pair", file=sys.stderr)
        return 1
    width = left.width() + GAP + right.width()
    out = lay.PixelBuffer(width, left.height())
    out.fill(WHITE)
    for y in range(left.height()):
        for x in range(left.width()):
            out.set_pixel(x, y, left.pixel(x, y))
        for x in range(right.width()):
            out.set_pixel(left.width() + GAP + x, y, right.pixel(x, y))
    out.write_png(arguments.out)
    print(f"side_by_side: {width} x {left.height()}, {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
