#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_windows.py  Which DRC windows a set of sign-off drc runs covered
#
# Sign-off's drc check runs the deck on a draw of the die's 10 um windows and
# leaves each window's GDS in its output folder (drc/windowN.gds). This script
# reads those files from one or more output folders and places each window
# on the die's grid: a window file holds the shapes that reach into the
# window, so each layer's extent overlaps it, and the grid cell that the
# extents of all layers overlap most (by area) is taken as the window. The
# die outline (the one layer whose extent is the whole die) is left out. It
# prints how many windows each folder and all folders together covered, with
# a map of the die (# drawn, . not drawn). With --gds, the level's GDS gives
# the windows that hold a standard cell (fill included; macros and vias left
# out), and the map shows the others as -. It judges nothing: the drc verdict
# is sign-off's.
#
# Usage: $PYTHON_EXE scripts/drc_windows.py [--gds LEVEL.gds] OUT_DIR [OUT_DIR ...]
# Exits 1 if a folder has no window files, a window file holds no shapes
# besides the die outline, or two windows of one folder fall on one grid cell.
# ----------------------------------------------------------------------------
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0


def window_files(out_dir):
    files = glob.glob(os.path.join(out_dir, "drc", "window*.gds"))
    return sorted(files, key=lambda p: int(os.path.basename(p)[6:-4]))


def locate(path):
    """Die outline and each layer's extent, in um (the outline left out)."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    extents = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if (abs(box.left - die.left) < 1e-3 and abs(box.right - die.right) < 1e-3
                and abs(box.bottom - die.bottom) < 1e-3 and abs(box.top - die.top) < 1e-3):
            continue
        extents.append(box)
    return die, extents


def overlap(a, b):
    w = min(a.right, b.right) - max(a.left, b.left)
    h = min(a.top, b.top) - max(a.bottom, b.bottom)
    return w * h if w > 0 and h > 0 else 0.0


def place(extents, grid):
    """The grid cell that the layers' extents overlap most."""
    nx, ny, px, py = grid
    best, best_score = None, 0.0
    for i in range(nx):
        for j in range(ny):
            cell = db.DBox(i * px, j * py, (i + 1) * px, (j + 1) * py)
            score = sum(overlap(box, cell) for box in extents)
            if score > best_score:
                best, best_score = (i, j), score
    return best


def cell_windows(path, grid):
    """Grid cells that a standard-cell instance of the level's GDS reaches."""
    nx, ny, px, py = grid
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    held = set()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith(("fake", "VIA", "via")):
            continue
        box = inst.dbbox()
        if box.empty():
            continue
        for i in range(max(0, int(box.left // px)), min(nx, int(box.right // px) + 1)):
            for j in range(max(0, int(box.bottom // py)), min(ny, int(box.top // py) + 1)):
                if overlap(box, db.DBox(i * px, j * py, (i + 1) * px, (j + 1) * py)) > 1e-6:
                    held.add((i, j))
    return held


def main(argv):
    gds = None
    if len(argv) > 2 and argv[1] == "--gds":
        gds = argv[2]
        argv = argv[:1] + argv[3:]
        if not os.path.isfile(gds):
            print(f"ERROR: no GDS {gds}", file=sys.stderr)
            return 1
    if len(argv) < 2:
        print("usage: drc_windows.py [--gds LEVEL.gds] OUT_DIR [OUT_DIR ...]", file=sys.stderr)
        return 1
    union = set()
    grid = None
    for out_dir in argv[1:]:
        files = window_files(out_dir)
        if not files:
            print(f"ERROR: no drc/window*.gds in {out_dir}", file=sys.stderr)
            return 1
        drawn = set()
        for path in files:
            die, extents = locate(path)
            if not extents:
                print(f"ERROR: {path} holds no shapes besides the die outline",
                      file=sys.stderr)
                return 1
            nx = math.ceil(die.width() / WINDOW_UM - 1e-6)
            ny = math.ceil(die.height() / WINDOW_UM - 1e-6)
            if grid is None:
                grid = (nx, ny, die.width() / nx, die.height() / ny)
            elif grid[:2] != (nx, ny):
                print(f"ERROR: {path}: die grid {nx} x {ny} differs from {grid[0]} x {grid[1]}",
                      file=sys.stderr)
                return 1
            i, j = place(extents, grid)
            drawn.add((i, j))
        if len(drawn) != len(files):
            print(f"ERROR: {out_dir}: {len(files)} windows placed on {len(drawn)} grid cells",
                  file=sys.stderr)
            return 1
        before = len(union)
        union |= drawn
        print(f"{out_dir}: {len(drawn)} windows, {len(union) - before} not drawn before")
    nx, ny = grid[0], grid[1]
    print(f"union: {len(union)} of {nx * ny} windows ({nx} x {ny} of "
          f"{grid[2]:.3f} x {grid[3]:.3f} um)")
    held = None
    if gds:
        held = cell_windows(gds, grid)
        print(f"windows holding a standard cell: {len(held)}, of which drawn: "
              f"{len(union & held)}; drawn without one: {len(union - held)}")
    for j in reversed(range(ny)):
        print("".join("#" if (i, j) in union else
                      ("-" if held is not None and (i, j) not in held else ".")
                      for i in range(nx)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
