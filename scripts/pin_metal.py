"""Drawn metal under every signal pin of a level's GDS.

Usage: $PYTHON_EXE scripts/pin_metal.py DEF GDS TOP

A chip-level wire that meets a pin only where the pin layer has no drawn
metal under it is not connected. Exits 1 when a signal pin is not fully
covered, and 2 when the inputs cannot be read.
"""
import re
import sys

import klayout.db as db

# sky130 GDS numbers: metal layer, drawing and pin datatypes
LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING = 20


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", block)
        if not shapes or not place:
            raise ValueError(f"pin {name}: no shape or no placement in N")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, left, bottom, right, top in shapes:
            box = db.Box(x + int(left), y + int(bottom), x + int(right), y + int(top))
            pins.append((name, layer, box))
    return units, pins


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    def_path, gds_path, top = sys.argv[1:]
    try:
        units, pins = read_pins(def_path)
        layout = db.Layout()
        layout.read(gds_path)
        cell = layout.cell(top)
        if cell is None:
            raise ValueError(f"no cell {top} in {gds_path}")
    except (OSError, ValueError, AttributeError, RuntimeError) as error:
        print(f"pin_metal: {error}", file=sys.stderr)
        return 2
    if not pins:
        print("pin_metal: no signal pins in the DEF", file=sys.stderr)
        return 2

    drawn = {}
    for layer, number in LAYERS.items():
        region = db.Region(cell.begin_shapes_rec(layout.layer(number, DRAWING)))
        drawn[layer] = region.merged()

    rows = []
    for name, layer, box in pins:
        if layer not in drawn:
            print(f"pin_metal: pin {name} on unknown layer {layer}", file=sys.stderr)
            return 2
        covered = (drawn[layer] & db.Region(box)).area() / box.area()
        rows.append((covered, name, layer, box))
    rows.sort()

    short = [row for row in rows if row[0] < 0.9999]
    print(f"pin_metal {top}: {len(rows)} signal pin shapes, {len(rows) - len(short)} fully drawn")
    for covered, name, layer, box in short[:10]:
        print(f"  {name} {layer} ({box.left / units:.3f}, {box.bottom / units:.3f})"
              f" ({box.right / units:.3f}, {box.top / units:.3f}): {covered:.1%} drawn")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
