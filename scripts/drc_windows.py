#!/usr/bin/env python3
"""Windows of the die that one or more deck DRC runs of signoff covered, and their verdicts.

Each argument is the drc folder of a run. A window is told by the centre of
its cell layer's extent (layer 1/0, else M1 on 21/0), rounded to 0.1 um.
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
    for layer, datatype in ((1, 0), (21, 0)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            return round(box.center().x, 1), round(box.center().y, 1)
    return None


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
        for path in files:
            place = window_place(path)
            if place is None:
                empty += 1
            else:
                places.add(place)
        new = places - seen
        seen |= places
        print(f"drc_windows: {folder}: {len(files)} windows, {len(new)} not in an earlier run, drc {status}")
    print(f"drc_windows: {len(seen)} distinct windows over {len(folders)} runs"
          + (f", and {empty} without cell or M1 shapes, not told apart" if empty else ""))
    if failed:
        print("drc_windows: FAIL drc did not pass in " + ", ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
