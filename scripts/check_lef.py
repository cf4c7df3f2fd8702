#!/usr/bin/env python3
# ============================================================================
# check_lef.py: LEF abstract against the DEF and reserved tracks
# ============================================================================
"""usage: scripts/check_lef.py LEF DEF"""

import re
import sys
from collections import Counter

# ----------------------------------------------------------------------------
# Targets (nm)
# ----------------------------------------------------------------------------

M7_OFFSET = 16
M7_PERIOD = 192
M7_WIDTH = 32
M7_SPACING = 32
CLOSED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M8", "M9"]
SUPPLY_LAYER = "M9"

failures = 0


class Unreadable(Exception):
    pass


def result(name, ok, detail):
    global failures
    print(f"{name:<12} {'pass' if ok else 'FAIL':<5} {detail}")
    if not ok:
        failures += 1


def nm(text):
    return round(float(text) * 1000)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

PIN_IGNORED = ("SHAPE", "ANTENNA", "TAPERRULE", "MUSTJOIN", "NETEXPR")
MACRO_IGNORED = ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE")


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    with open(path) as channel:
        for number, raw in enumerate(channel, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            key = words[0]
            where = f"{path}:{number}"
            if macro is None:
                if key == "MACRO":
                    macro = words[1]
                    section = "macro"
                elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END"):
                    raise Unreadable(f"{where}: unexpected '{line}' outside the macro")
                continue
            if section == "macro":
                if key == "SIZE":
                    size = (nm(words[1]), nm(words[3]))
                elif key == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    section = "pin"
                elif key == "OBS":
                    section = "obs"
                    layer = None
                elif key == "END" and words[1:] == [macro]:
                    section = "done"
                elif not key.startswith(MACRO_IGNORED):
                    raise Unreadable(f"{where}: unparsed line '{line}'")
            elif section == "pin":
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "PORT":
                    layer = None
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None or len(words) != 5:
                        raise Unreadable(f"{where}: unparsed line '{line}'")
                    pin["shapes"].append((layer, *box(words[1:])))
                elif key == "END" and len(words) == 1:
                    layer = None
                elif key == "END" and words[1:] == [pin["name"]]:
                    pins[pin["name"]] = pin
                    section = "macro"
                elif not key.startswith(PIN_IGNORED):
                    raise Unreadable(f"{where}: unparsed line '{line}'")
            elif section == "obs":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None or len(words) != 5:
                        raise Unreadable(f"{where}: unparsed line '{line}'")
                    obstructions.setdefault(layer, []).append(box(words[1:]))
                elif key == "END" and len(words) == 1:
                    section = "macro"
                else:
                    raise Unreadable(f"{where}: unparsed line '{line}'")
            elif section == "done":
                if key != "END":
                    raise Unreadable(f"{where}: a second macro or unparsed line '{line}'")
    if macro is None or size is None or section != "done":
        raise Unreadable(f"{path}: no complete macro with a SIZE")
    return macro, size, pins, obstructions


def box(values):
    x1, y1, x2, y2 = (nm(value) for value in values)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    design = None
    units = None
    die = None
    statements = []
    with open(path) as channel:
        in_pins = False
        text = []
        for raw in channel:
            line = raw.strip()
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                die = numbers
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                text.append(line)
                if line.endswith(";"):
                    statements.append(" ".join(text))
                    text = []
        else:
            raise Unreadable(f"{path}: no complete PINS section")
    if design is None or units is None or die is None:
        raise Unreadable(f"{path}: DESIGN, UNITS or DIEAREA is missing")
    scale = 1000 / units
    pins = {}
    for statement in statements:
        pin = read_def_pin(statement, die, scale)
        pins[pin["name"]] = pin
    die_size = (round((die[2] - die[0]) * scale), round((die[3] - die[1]) * scale))
    return design, die_size, pins


def read_def_pin(statement, die, scale):
    match = re.match(r"-\s+(\S+)\s", statement)
    if not match:
        raise Unreadable(f"DEF pin statement not read: '{statement[:80]}'")
    name = match.group(1)
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    pin = {
        "name": name,
        "direction": direction.group(1) if direction else None,
        "use": use.group(1) if use else "SIGNAL",
        "shapes": [],
    }
    if "POLYGON" in statement or "VIA" in statement:
        raise Unreadable(f"DEF pin {name}: polygons and vias are not read")
    ports = re.split(r"\+\s+PORT\b", statement)
    ports = ports[1:] if len(ports) > 1 else ports
    for port in ports:
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                            r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
        if not layers or not place:
            raise Unreadable(f"DEF pin {name}: a port without a layer shape or placement")
        x0, y0, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in ORIENT:
            raise Unreadable(f"DEF pin {name}: orientation {orient}")
        for layer, *corners in layers:
            ax, ay, bx, by = (int(value) for value in corners)
            points = [ORIENT[orient](ax, ay), ORIENT[orient](bx, by)]
            xs = [round((x0 + px - die[0]) * scale) for px, _ in points]
            ys = [round((y0 + py - die[1]) * scale) for _, py in points]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    return pin


# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def uncovered(rects, area, holes):
    """Slabs of area, outside the holes, that no rect covers: (x1, x2, y)."""
    xs = {area[0], area[2]}
    for rect in list(rects) + list(holes):
        xs.update(min(max(x, area[0]), area[2]) for x in (rect[0], rect[2]))
    xs = sorted(xs)
    gaps = []
    for left, right in zip(xs, xs[1:]):
        if any(hole[0] <= left and right <= hole[2] for hole in holes):
            continue
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and right <= rect[2])
        reach = area[1]
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < area[3]:
            gaps.append((left, right, reach))
    return gaps


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main(lef_path, def_path):
    macro, size, lef_pins, obstructions = read_lef(lef_path)
    design, die_size, def_pins = read_def(def_path)
    width, height = die_size

    result("outline", macro == design and size == die_size,
           f"macro {macro} {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, "
           f"DEF {design} {width / 1000:.3f} x {height / 1000:.3f} um")

    # reserved M7 tracks, each with the M7 spacing on both sides
    tracks = (width - M7_OFFSET) // M7_PERIOD + 1
    windows = []
    for index in range(tracks):
        centre = M7_OFFSET + index * M7_PERIOD
        keep = M7_WIDTH // 2 + M7_SPACING
        windows.append((max(centre - keep, 0), 0, min(centre + keep, width), height))
    m7 = obstructions.get("M7", [])
    blocked = [index for index, window in enumerate(windows) if any(overlaps(window, rect) for rect in m7)]
    first = f", first at x {(M7_OFFSET + blocked[0] * M7_PERIOD) / 1000:.3f} um" if blocked else ""
    result("m7 open", len(m7) > 0 and not blocked,
           f"{tracks - len(blocked)} of {tracks} reserved tracks free of obstruction{first}")

    gaps = uncovered(m7, (0, 0, width, height), windows)
    first = f", first at x {gaps[0][0] / 1000:.3f} to {gaps[0][1] / 1000:.3f} um" if gaps else ""
    result("m7 closed", len(m7) > 0 and not gaps,
           f"{len(gaps)} unobstructed M7 slabs between reserved tracks{first}")

    for layer in CLOSED_LAYERS:
        rects = obstructions.get(layer, [])
        gaps = uncovered(rects, (0, 0, width, height), [])
        result("obstruction", len(rects) > 0 and not gaps,
               f"{layer}: {len(gaps)} unobstructed slabs in {len(rects)} rectangles")

    # pins against the DEF
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    result("pin names", not missing and not extra,
           f"{len(lef_pins)} in LEF, {len(def_pins)} in DEF, missing {missing[:3]}, extra {extra[:3]}")
    differ = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"] or lef_pin["use"] != def_pin["use"]:
            differ.append(f"{name} {lef_pin['direction']}/{lef_pin['use']} against "
                          f"{def_pin['direction']}/{def_pin['use']}")
        elif Counter(lef_pin["shapes"]) != Counter(def_pin["shapes"]):
            moved = sorted(set(lef_pin["shapes"]) ^ set(def_pin["shapes"]))[:1]
            differ.append(f"{name} shapes differ {moved}")
    result("pin shapes", not differ, f"{len(differ)} pins differ from the DEF {differ[:3]}")

    # supply pins on M9
    supplies = {use: [pin for pin in lef_pins.values() if pin["use"] == use] for use in ("POWER", "GROUND")}
    bad = [pin["name"] for pins in supplies.values() for pin in pins
           if not pin["shapes"] or any(shape[0] != SUPPLY_LAYER for shape in pin["shapes"])]
    result("supply pins", all(supplies.values()) and not bad,
           f"power {[pin['name'] for pin in supplies['POWER']]}, ground {[pin['name'] for pin in supplies['GROUND']]}, "
           f"off {SUPPLY_LAYER} {bad}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        sys.exit(2)
    try:
        main(sys.argv[1], sys.argv[2])
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"check_lef: {error}")
        failures += 1
    print("LEF CHECK PASS" if failures == 0 else "LEF CHECK FAIL")
    sys.exit(1 if failures else 0)
