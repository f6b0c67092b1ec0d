#!/usr/bin/env python3
"""Windows of the die that one or more deck DRC runs of signoff covered, and their verdicts.

Each argument is the drc folder of a run. A window is told by the extent of
its shapes on each layer, rounded to 0.1 um. The cell layer alone does not
serve: windows over a RAM hold only the same sliver of a row's end on it.
"""

import glob
import json
import os
import sys

import klayout.db as db


def window_place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    place = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        place.append((info.layer, info.datatype) + tuple(round(value, 1) for value in (box.left, box.bottom, box.right, box.top)))
    return tuple(sorted(place)) or None


def main():
    folders = sys.argv[1:]
    if not folders:
        print("drc_windows: FAIL no drc folder given")
        return 1
    seen = set()
    empty = 0
    failed = []
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"drc_windows: FAIL {folder} holds no window")
            return 1
        report = os.path.join(os.path.dirname(folder.rstrip("/")), "report.json")
        try:
            status = json.load(open(report))["checks"]["drc"]["status"]
        except (OSError, KeyError, ValueError) as error:
            print(f"drc_windows: FAIL cannot read the drc verdict of {report}: {error}")
            return 1
        if status != "pass":
            failed.append(folder)
        places = set()
        blank = 0
        for path in files:
            place = window_place(path)
            if place is None:
                blank += 1
            else:
                places.add(place)
        empty += blank
        if len(places) + blank < len(files):
            print(f"drc_windows: FAIL {folder}: {len(files) - blank - len(places)} windows share their shapes' extents"
                  " with another of the same run, so windows cannot be told apart")
            return 1
        new = places - seen
        seen |= places
        print(f"drc_windows: {folder}: {len(files)} windows, {len(new)} not in an earlier run, drc {status}")
    print(f"drc_windows: {len(seen)} distinct windows over {len(folders)} runs"
          + (f", and {empty} without shapes, not told apart" if empty else ""))
    if failed:
        print("drc_windows: FAIL drc did not pass in " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
