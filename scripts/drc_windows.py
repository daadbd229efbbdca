#!/usr/bin/env python3
"""Counts the DRC windows that sign-off runs judged, over one or more runs.

Usage: $PYTHON_EXE scripts/drc_windows.py WIDTH_UM HEIGHT_UM RUN_FOLDER...

The sign-off's DRC cuts the die into ceil(W/10) x ceil(H/10) windows and judges a draw of
them in each run, each from a clip in RUN_FOLDER/drc/window*.gds. This script places each
clip on the window that its layers' bounding boxes overlap most by area (layers that reach
beyond 15 um, such as unclipped supply straps, are left out) and counts the windows judged
in each run and over all of them. A clip over a sparse area can land on its neighbour, so
a count can be off by a few windows, and a run whose clips land on fewer windows than it
has clips shows how many. It needs the klayout Python module.
"""

import collections
import glob
import math
import sys

import klayout.db as db

BOUNDARY_LAYER = 235  # the die boundary, which every clip carries whole


def window_of(path, ww, wh):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    score = collections.Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        x0, y0 = box.left * layout.dbu, box.bottom * layout.dbu
        x1, y1 = box.right * layout.dbu, box.top * layout.dbu
        if x1 - x0 > 15 or y1 - y0 > 15:
            continue
        for ix in range(int(x0 // ww), int(x1 // ww) + 1):
            for iy in range(int(y0 // wh), int(y1 // wh) + 1):
                ox = min(x1, (ix + 1) * ww) - max(x0, ix * ww)
                oy = min(y1, (iy + 1) * wh) - max(y0, iy * wh)
                if ox > 0 and oy > 0:
                    score[(ix, iy)] += ox * oy
    if not score:
        sys.exit(f"FAIL no window found for {path}")
    return score.most_common(1)[0][0]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    width, height = float(sys.argv[1]), float(sys.argv[2])
    nx, ny = math.ceil(width / 10), math.ceil(height / 10)
    judged = set()
    for folder in sys.argv[3:]:
        clips = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not clips:
            sys.exit(f"FAIL no window clips in {folder}/drc")
        windows = {window_of(clip, width / nx, height / ny) for clip in clips}
        print(f"{folder}: {len(clips)} clips on {len(windows)} windows")
        judged |= windows
    print(f"judged over all runs: {len(judged)} of {nx * ny} windows "
          f"({100 * len(judged) / (nx * ny):.1f}%)")


if __name__ == "__main__":
    main()
