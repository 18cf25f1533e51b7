# ----------------------------------------------------------------------------
# check_abutment.py  Spacing across the abutted south edge of two slices
# ----------------------------------------------------------------------------
#
# The chip abuts the slices in pairs on their south edges, the second slice
# mirrored about the shared edge, so that every slice keeps its north edge,
# and its message, register, clock and test pins, free. Sign-off's design
# rule check stops at the block's outline, so it never sees the shapes of
# the neighbour. This script places the final GDS and its mirror image on
# the shared edge and, for every metal and via layer of the kit's layer map,
# reports the smallest distance between a shape of one slice and a shape of
# the other. The limit of a layer is the largest spacing value in the
# SPACING, SPACINGTABLE, end-of-line and corner statements of its block in
# the kit's technology LEF, so a layer that passes cannot break any spacing
# rule of the kit across the edge. A shape closer than that fails the check;
# a shape that touches or crosses the edge fails it too.
#
# Usage: python check_abutment.py --gds GDS --tech-lef LEF --lyt LYT
# Exit status 1 on any violation, on a layer of the map missing from the LEF,
# or on a GDS without the outline layer.

import argparse
import re
import sys

import klayout.db as db

# A layer's block in the technology LEF and the spacing statements in it
LAYER_BLOCK = re.compile(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.M | re.S)
NUMBER = re.compile(r"(?<![\w.])(\d*\.\d+)")
SPACING_WORDS = ("SPACING", "EOLKEEPOUT")


def fail(message):
    print(f"abutment check FAILED: {message}")
    sys.exit(1)


def spacing_limits(lef_path):
    """Largest spacing value, in um, of each layer of the technology LEF."""
    text = open(lef_path).read()
    limits = {}
    for match in LAYER_BLOCK.finditer(text):
        name, body = match.group(1), match.group(2)
        body = "\n".join(line.split("#", 1)[0] for line in body.splitlines())
        values = []
        for statement in body.split(";"):
            if any(word in statement for word in SPACING_WORDS):
                # RANGE bounds are widths, not distances
                statement = re.sub(r"RANGE\s+\S+\s+\S+", "", statement)
                values += [float(v) for v in NUMBER.findall(statement)]
        if values:
            limits[name] = max(values)
    return limits


def drawing_layers(lyt_path):
    """Metal and via drawing and pin layers of the kit's KLayout layer map."""
    text = open(lyt_path).read()
    maps = re.findall(r"layer_map\(([^)]*)\)", text)
    entries = max(maps, key=len)
    layers = []
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", entries):
        base = name.split(".")[0]
        if re.fullmatch(r"[MV]\d", base) and not name.endswith("LABEL"):
            layers.append((name, base, int(layer), int(datatype)))
    if not layers:
        fail(f"no metal or via layer in the layer map of {lyt_path}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--outline", default="235/0",
                        help="outline layer of the GDS (DIEAREA)")
    args = parser.parse_args()

    limits = spacing_limits(args.tech_lef)
    layers = drawing_layers(args.lyt)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    outline_layer, outline_type = (int(v) for v in args.outline.split("/"))
    outline_index = layout.find_layer(outline_layer, outline_type)
    if outline_index is None:
        fail(f"no outline layer {args.outline} in {args.gds}")
    outline = top.bbox_per_layer(outline_index)
    if outline.empty():
        fail(f"outline layer {args.outline} of {args.gds} is empty")
    edge_y = outline.bottom
    print(f"outline {outline.width() * dbu:.3f} x {outline.height() * dbu:.3f} um, "
          f"shared edge y = {edge_y * dbu:.3f} um, second slice mirrored about it")

    # Merge pin and drawing shapes of one layer, since they are one conductor
    by_layer = {}
    for name, base, layer, datatype in layers:
        by_layer.setdefault(base, []).append((layer, datatype))

    band_um = max(limits.get(base, 0.0) for base in by_layer) + 0.1
    band = db.Box(outline.left - 1000, edge_y - int(round(band_um / dbu)),
                  outline.right + 1000, edge_y + int(round(band_um / dbu)))
    mirror = db.Trans(db.Trans.M0, db.Vector(0, 2 * edge_y))

    violations = 0
    checked = 0
    print(f"{'layer':6} {'limit um':>9} {'shapes':>7} {'nearest across um':>18}  result")
    for base in sorted(by_layer, key=lambda b: (b[0] == "V", int(b[1:]))):
        if base not in limits:
            fail(f"layer {base} of the layer map has no spacing rule in {args.tech_lef}")
        limit = limits[base]
        region = db.Region()
        for layer, datatype in by_layer[base]:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec_touching(index, band))
        region = (region & db.Region(band)).merged()
        shapes = region.count()
        if shapes == 0:
            print(f"{base:6} {limit:9.3f} {0:7d} {'none':>18}  pass")
            continue
        checked += 1
        other = region.transformed(mirror)
        crossing = region & db.Region(db.Box(outline.left - 1000, edge_y - 1000,
                                             outline.right + 1000, edge_y))
        overlap = region & other
        near = region.separation_check(other, int(round(limit / dbu)))
        nearest = min(2 * (shape.bbox().bottom - edge_y) for shape in region.each())
        result = "pass"
        if not crossing.is_empty() or not overlap.is_empty() or not near.is_empty():
            result = "FAIL"
            violations += 1
            for pair in list(near.each())[:5]:
                print(f"       too close: {pair.bbox().transformed(db.CplxTrans(dbu))}")
            if not crossing.is_empty():
                print(f"       {crossing.count()} shapes on or beyond the edge")
        print(f"{base:6} {limit:9.3f} {shapes:7d} {nearest * dbu:18.3f}  {result}")

    if checked == 0:
        fail("no shape of any layer near the shared edge; nothing was measured")
    if violations:
        fail(f"{violations} layers closer than their spacing across the shared edge")
    print("abutment check passed")


if __name__ == "__main__":
    main()
