import sys

import klayout.db as db

path, top = sys.argv[1:3]
expected = dict((name, int(count)) for name, count in (pair.split("=") for pair in sys.argv[3:]))

layout = db.Layout()
layout.read(path)
faults = []
if [cell.name for cell in layout.top_cells()] != [top]:
    faults.append(f"top cells {[cell.name for cell in layout.top_cells()]}, not [{top}]")

# A macro merged from its own GDS has its layout below it, whereas one left
# as an abstract is an empty cell.
if layout.has_cell(top):
    placed = {}
    for instance in layout.cell(top).each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    for name, count in expected.items():
        if placed.get(name, 0) != count:
            faults.append(f"{placed.get(name, 0)} instances of {name}, not {count}")
        elif layout.cell(name).is_empty():
            faults.append(f"{name} has no layout of its own")

if faults:
    sys.exit(f"{path}: " + "; ".join(faults))
print(f"gds: {path}, top {top}" + "".join(f", {count} {name}" for name, count in expected.items()))
