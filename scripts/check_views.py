#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  KLayout read-back of the GDS and LEF views
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


# ============================================================================
# Reference outline
# ============================================================================

# The die and the keep-out (the placement blockage) come from the final DEF.
def read_outline(def_path):
    die = keepout = None
    units = None
    in_blockages = False
    with open(def_path) as handle:
        for line in handle:
            if units is None and (match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line)):
                units = int(match.group(1))
            elif die is None and (match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
                die = tuple(int(value) for value in match.groups())
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages and (match := re.search(
                    r"PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)):
                keepout = tuple(int(value) for value in match.groups())
    if units is None or die is None or keepout is None:
        sys.exit(f"check_views.py: no UNITS, DIEAREA or placement blockage in {def_path}")
    scale = 1.0 / units
    return [value * scale for value in die], [value * scale for value in keepout]


# Port bits of the netlist view, from its port declarations
def netlist_ports(netlist_path):
    ports = {}
    with open(netlist_path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|assign)\b", line) or re.match(r"\s*\S+\s+\S+\s*\(", line) and ports:
                break
    if not ports:
        sys.exit(f"check_views.py: no port declaration in {netlist_path}")
    return ports


# ============================================================================
# GDS
# ============================================================================

def check_gds(gds_path, die, top_name):
    layout = kdb.Layout()
    layout.read(str(gds_path))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds  {gds_path}  {gds_path.stat().st_size} bytes  dbu {layout.dbu} um  "
          f"{layout.cells()} cells  top cells {' '.join(tops)}")
    if tops != [top_name]:
        fail(f"GDS top cells are {tops}, expected exactly {top_name}")
        return
    box = layout.top_cells()[0].dbbox()
    print(f"gds  bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um  "
          f"die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f} um")
    if any(abs(got - want) > layout.dbu / 2 for got, want in
           zip((box.left, box.bottom, box.right, box.top), die)):
        fail("GDS bounding box differs from the die")


# ============================================================================
# LEF
# ============================================================================

def edge_of(box, die, tolerance):
    edges = []
    if abs(box.left - die[0]) < tolerance:
        edges.append("W")
    if abs(box.right - die[2]) < tolerance:
        edges.append("E")
    if abs(box.bottom - die[1]) < tolerance:
        edges.append("S")
    if abs(box.top - die[3]) < tolerance:
        edges.append("N")
    return "".join(edges)


def check_lef(lef_path, die, keepout, top_name, ports, pin_layers, routing_layers, supply_layer, strap_end):
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_pin_props = True
    config.pin_property_name = "pin"
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(str(lef_path), options)
    names = [cell.name for cell in layout.top_cells()]
    print(f"lef  {lef_path}  {lef_path.stat().st_size} bytes  macros {' '.join(names)}")
    if names != [top_name]:
        fail(f"LEF macros are {names}, expected exactly {top_name}")
        return
    cell = layout.top_cells()[0]
    dbu = layout.dbu

    # Outline
    outline = None
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[info.name] = cell.shapes(index)
        if info.name == "OUTLINE":
            outline = cell.shapes(index)
    if outline is None or outline.size() != 1:
        fail("LEF macro has no single outline")
        return
    size = next(iter(outline.each())).dbbox()
    print(f"lef  size {size.width():.3f} x {size.height():.3f} um  "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    if abs(size.width() - (die[2] - die[0])) > dbu / 2 or abs(size.height() - (die[3] - die[1])) > dbu / 2:
        fail("LEF macro size differs from the die")

    # Pins
    pin_shapes = {}
    for name, layer_shapes in shapes.items():
        if not name.endswith(".PIN"):
            continue
        layer = name[:-4]
        for shape in layer_shapes.each():
            pin = dict(layout.properties(shape.prop_id)).get("pin") if shape.prop_id else None
            if pin is None:
                fail(f"unnamed pin shape on {layer}")
                continue
            pin_shapes.setdefault(pin, []).append((layer, shape.dbbox()))

    signal = {pin: boxes for pin, boxes in pin_shapes.items() if pin in ports}
    supplies = {pin: boxes for pin, boxes in pin_shapes.items() if pin not in ports}
    missing = sorted(set(ports) - set(signal))
    if missing:
        fail(f"{len(missing)} netlist ports have no LEF pin, first {missing[0]}")

    by_layer = Counter()
    by_edge = Counter()
    for pin, boxes in sorted(signal.items()):
        layers = {layer for layer, _ in boxes}
        edges = {edge_of(box, die, dbu / 2) for _, box in boxes} - {""}
        by_layer[" ".join(sorted(layers))] += 1
        by_edge[" ".join(sorted(edges)) or "none"] += 1
        if not layers <= set(pin_layers):
            fail(f"pin {pin} on {' '.join(sorted(layers))}, outside {' '.join(pin_layers)}")
        if not edges:
            fail(f"pin {pin} does not reach the die edge")
        for _, box in boxes:
            if box.left < keepout[2] and box.right > keepout[0] and box.bottom < keepout[3] and box.top > keepout[1]:
                fail(f"pin {pin} lies in the keep-out")
    print(f"lef  {len(signal)} signal pins for {len(ports)} netlist ports")
    print("lef  signal pins by layer  " + "  ".join(f"{key} {count}" for key, count in sorted(by_layer.items())))
    print("lef  signal pins by edge   " + "  ".join(f"{key} {count}" for key, count in sorted(by_edge.items())))

    # Supplies
    for name in ("VDD", "VSS"):
        boxes = supplies.get(name, [])
        straps = [box for layer, box in boxes if layer == supply_layer]
        print(f"lef  supply {name}  {len(straps)} {supply_layer} shapes, "
              f"{len(boxes) - len(straps)} on other layers")
        if not straps:
            fail(f"supply pin {name} has no {supply_layer} shape")
    extra = sorted(set(supplies) - {"VDD", "VSS"})
    if extra:
        fail(f"pins outside the netlist: {' '.join(extra)}")

    # Keep-out
    # The keep-out must be open on every layer of the abstract. The only metal
    # allowed in it is the end of a supply strap on the supply layer, within
    # strap_end of the keep-out's edge, as the grid stage leaves it.
    keepout_box = kdb.DBox(*keepout).to_itype(dbu)
    keepout_region = kdb.Region(keepout_box)
    core_region = kdb.Region(keepout_box.enlarged(-int(round(strap_end / dbu)), -int(round(strap_end / dbu))))
    outline_region = kdb.Region(kdb.DBox(*die).to_itype(dbu)) - keepout_region
    layers = sorted({name.rsplit(".", 1)[0] for name in shapes if name.endswith((".OBS", ".PIN"))})
    for layer in layers:
        obstruction = kdb.Region(shapes[f"{layer}.OBS"]) if f"{layer}.OBS" in shapes else kdb.Region()
        blocked = obstruction & keepout_region
        if not blocked.is_empty():
            fail(f"{layer} obstruction covers {blocked.area() * dbu * dbu:.3f} um2 of the keep-out")
    for pin, boxes in sorted(supplies.items()):
        for layer, box in boxes:
            inside = kdb.Region(box.to_itype(dbu)) & keepout_region
            if inside.is_empty():
                continue
            if layer != supply_layer or not (inside & core_region).is_empty():
                fail(f"supply pin {pin} {layer} shape {box} reaches into the keep-out")
            else:
                print(f"lef  keep-out holds {pin} {layer} strap end {box.left:.3f} {box.bottom:.3f} "
                      f"{box.right:.3f} {box.top:.3f}, {inside.bbox().height() * dbu:.3f} um deep")

    # Obstruction outside the keep-out
    covered = []
    for layer in routing_layers:
        obstruction = shapes.get(f"{layer}.OBS")
        if obstruction is None or obstruction.size() == 0:
            fail(f"no obstruction on {layer}")
            continue
        uncovered = outline_region - kdb.Region(obstruction)
        if not uncovered.is_empty():
            fail(f"{layer} obstruction leaves {uncovered.area() * dbu * dbu:.3f} um2 of the outline open outside the keep-out")
        else:
            covered.append(layer)
    print(f"lef  OBS layers {' '.join(sorted(name[:-4] for name in shapes if name.endswith('.OBS')))}")
    print(f"lef  keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f} um "
          f"checked open on {len(layers)} layers, outline less keep-out obstructed on {' '.join(covered) or 'no layer'}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="KLayout read-back of the GDS and LEF views")
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final DEF, for die and keep-out")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="ohp_slice")
    parser.add_argument("--pin-layers", nargs="+", default=["M4", "M6"])
    parser.add_argument("--routing-layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6", "M7"])
    parser.add_argument("--supply-layer", default="M7")
    parser.add_argument("--strap-end", type=float, default=0.3,
                        help="depth in um up to which a supply strap may reach into the keep-out")
    args = parser.parse_args()

    for path in (args.gds, args.lef, args.def_path, args.netlist):
        if not path.is_file() or path.stat().st_size == 0:
            sys.exit(f"check_views.py: missing or empty {path}")

    die, keepout = read_outline(args.def_path)
    ports = netlist_ports(args.netlist)
    try:
        check_gds(args.gds, die, args.top)
        check_lef(args.lef, die, keepout, args.top, ports, args.pin_layers, args.routing_layers,
                  args.supply_layer, args.strap_end)
    except RuntimeError as error:
        fail(f"KLayout read failed: {error}")

    if failures:
        print(f"check_views.py: {len(failures)} failures")
        sys.exit(1)
    print("check_views.py: GDS and LEF read back, every check passed")


if __name__ == "__main__":
    main()
