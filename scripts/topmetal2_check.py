#!/usr/bin/env python3
# ============================================================================
# topmetal2_check.py : TopMetal2 left empty, and TM2.bR spacing
# ============================================================================
"""Usage: $PYTHON_EXE topmetal2_check.py LAYOUT.gds [TOP_CELL]"""

import json
import os
import sys

import klayout.db as kdb

TECH = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(TECH, "sg13g2.map")
RULES = os.path.join(TECH, "drc", "rule_decks", "sg13g2_tech_default.json")


def fail(message):
    print(f"FAIL: topmetal2_check: {message}")
    sys.exit(1)


# ============================================================================
# Layer map and rule values from the kit
# ============================================================================
def topmetal2_layers():
    """(layer, datatype, purposes) of every TopMetal2 row of the layer map."""
    try:
        lines = open(LAYER_MAP).read().splitlines()
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    rows = []
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if "TopMetal2" not in line:
            continue
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"unparsed TopMetal2 row in {LAYER_MAP}: {line}")
        rows.append((int(fields[2]), int(fields[3]), f"{fields[0]} {fields[1]}"))
    drawing = [row for row in rows if row[1] == 0 and "NET" in row[2]]
    if len(drawing) != 1:
        fail(f"no single TopMetal2 drawing row in {LAYER_MAP}")
    return rows, drawing[0][0:2]


def spacing_rule():
    try:
        rules = json.load(open(RULES))["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read TM2_bR from {RULES}: {error!r}")


# ============================================================================
# Checks
# ============================================================================
def main():
    if len(sys.argv) not in (2, 3):
        fail(__doc__)
    gds = sys.argv[1]
    if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
        fail(f"{gds} is missing or empty")

    rows, drawing = topmetal2_layers()
    space, width, run = spacing_rule()
    layout = kdb.Layout()
    layout.read(gds)
    if len(sys.argv) == 3:
        top = layout.cell(sys.argv[2])
        if top is None:
            fail(f"no cell {sys.argv[2]} in {gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{gds} has {len(tops)} top cells; name one")
        top = tops[0]
    print(f"layout {gds}, top cell {top.name}, TopMetal2 on layer {drawing[0]}")
    failures = []

    # Nothing on TopMetal2: every datatype of its layer number, texts too
    mapped = {row[1]: row[2] for row in rows}
    present = [index for index in layout.layer_indexes() if layout.get_info(index).layer == drawing[0]]
    print(f"{'layer':<10} {'map entry':<40} {'shapes':>8}")
    if not present:
        print(f"{'none':<10} {'no TopMetal2 layer in the layout':<40} {0:>8}")
    for index in present:
        info = layout.get_info(index)
        shapes = sum(1 for _ in top.begin_shapes_rec(index))
        print(f"{f'{info.layer}/{info.datatype}':<10} {mapped.get(info.datatype, 'not in the map'):<40} {shapes:>8}")
        if shapes:
            failures.append(f"{shapes} shapes on TopMetal2 {info.layer}/{info.datatype}")

    # TM2.bR: lines wider than the width are found by sizing down and up, as
    # the kit's deck does. The deck then measures TopMetal2 against them with
    # a separation check, which on KLayout 0.30 misses two wide lines facing
    # each other (the coincident edge shields them), so here every space
    # under the limit over a longer run is taken, and kept where one of its
    # edges lies on a wide line. The deck's exclusion of inductor areas is
    # not needed, since the block draws none.
    dbu = layout.dbu
    index = layout.find_layer(drawing[0], drawing[1])
    metal = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = round(width / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()
    close = metal.space_check(round(space / dbu), min_projection=round((run + 0.001) / dbu))
    errors = [pair for pair in close.each()
              if kdb.Edges([pair.first]).inside(wide_edges).count()
              or kdb.Edges([pair.second]).inside(wide_edges).count()]
    print(f"TM2.bR: {metal.count()} TopMetal2 polygons, {wide.count()} wider than {width} um, "
          f"{len(errors)} pairs closer than {space} um over more than {run} um")
    for pair in errors[:5]:
        print(f"  at {pair.bbox().to_dtype(dbu)}")
    if errors:
        failures.append(f"{len(errors)} TM2.bR violations")

    for failure in failures:
        print(f"FAIL: topmetal2_check: {failure}")
    if failures:
        sys.exit(1)
    print("topmetal2_check: PASS")


if __name__ == "__main__":
    main()
