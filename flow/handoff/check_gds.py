"""Hand-off GDS: each file opened in KLayout, its top cell the level's, its extent the LEF's."""

import os
import re
import sys

import klayout.db as db

HANDOFF = os.environ.get("HANDOFF", "build/handoff")


def lef_size(path):
    with open(path) as handle:
        match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read(), re.MULTILINE)
    if not match:
        raise ValueError(f"{path} has no SIZE")
    return float(match.group(1)), float(match.group(2))


def check(level):
    failures = []
    path = os.path.join(HANDOFF, level, f"{level}.gds")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"{path}: top cells {tops}, expected [{level}]"]
    top = layout.top_cell()
    box = top.dbbox()
    width, height = lef_size(os.path.join(HANDOFF, level, f"{level}.lef"))
    print(f"{path}: top cell {level}, {layout.cells()} cells, {layout.layers()} layers, "
          f"extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, LEF {width} x {height} um")
    # The drawn shapes may stop short of the outline, but never stand outside it.
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        failures.append(f"{path}: shapes outside the {width} x {height} um outline")
    if box.width() < 0.9 * width or box.height() < 0.9 * height:
        failures.append(f"{path}: the layout covers less than 90% of the outline in one direction")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    if ghosts:
        print(f"{path}: named but not drawn here: {' '.join(ghosts)}")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.is_ghost_cell()]
    if empty:
        failures.append(f"{path}: empty cells {' '.join(sorted(empty)[:5])}")
    if level == "mirid_dpa":
        tiles = sum(1 for instance in top.each_inst() if instance.cell.name == "dpa_tile")
        print(f"{path}: {tiles} instances of dpa_tile")
        if tiles != 8:
            failures.append(f"{path}: {tiles} instances of dpa_tile, not 8")
        tile = layout.cell("dpa_tile")
        if tile is None or tile.is_empty():
            failures.append(f"{path}: the tile's layout is not merged in")
    return failures


def main():
    failures = []
    for level in ("dpa_tile", "mirid_dpa"):
        try:
            failures += check(level)
        except Exception as error:  # an unreadable file fails the check
            failures.append(f"{level}: {error}")
    lines = [f"FAIL {failure}" for failure in failures]
    lines.append("verdict " + ("FAIL" if failures else "PASS"))
    print("\n".join(lines))
    with open(os.environ["CHECK_OUT"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
