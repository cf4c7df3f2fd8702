#!/usr/bin/env python3
# ============================================================================
# eco_picture.py: picture of an ECO's cells on the routed layout
# ============================================================================
"""Write an SVG of the die with its macros, and the cells whose names start
with PREFIX marked in red.

    eco_picture.py --def final.def --lef macro.lef ... --prefix eco_f2_ --out eco.svg
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units = None
    die = None
    macros = []
    marked = []
    in_components = False
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master in sizes:
                    macros.append((float(x), float(y), master, orient))
                elif name.startswith(args.prefix):
                    marked.append((float(x), float(y)))
    if units is None or die is None:
        sys.exit("eco_picture: the DEF has no units or die area")
    if not marked:
        sys.exit(f"eco_picture: no cell starts with {args.prefix}")

    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    scale = args.width / die_w
    height = int(die_h * scale)

    def box(x, y, w, h, style):
        left = (x / units - die[0] / units) * scale
        top = height - (y / units - die[1] / units + h) * scale
        return f'<rect x="{left:.1f}" y="{top:.1f}" width="{w * scale:.1f}" height="{h * scale:.1f}" {style}/>'

    shapes = [f'<rect x="0" y="0" width="{args.width}" height="{height}" fill="#202020"/>']
    for x, y, master, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        shapes.append(box(x, y, w, h, 'fill="#4a5a78" stroke="#9ab" stroke-width="1"'))
    for x, y in marked:
        shapes.append(box(x, y, 1.0, 1.0, 'fill="#ff3030"'))
    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height}">\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    print(f"eco_picture: {len(marked)} cells marked, {len(macros)} macros")


if __name__ == "__main__":
    main()
