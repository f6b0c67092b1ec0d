#!/usr/bin/env python3
"""Small drc folders for the window count's cases"""

import json
import os
import sys

import klayout.db as db


def window(path, metal):
    # Every window holds the same sliver on the cell layer, as over a RAM
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("window")
    top.shapes(layout.layer(1, 0)).insert(db.DBox(0.0, 0.0, 0.3, 0.27))
    top.shapes(layout.layer(19, 0)).insert(db.DBox(*metal))
    layout.write(path)


def run(folder, metals):
    os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
    for number, metal in enumerate(metals):
        window(os.path.join(folder, "drc", f"window{number}.gds"), metal)
    json.dump({"checks": {"drc": {"status": "pass"}}}, open(os.path.join(folder, "report.json"), "w"))


def main():
    out = sys.argv[1]
    first = (1.0, 1.0, 5.0, 1.2)
    second = (1.0, 9.0, 5.0, 9.2)
    third = (20.0, 9.0, 25.0, 9.2)
    run(os.path.join(out, "run_a"), [first, second])
    run(os.path.join(out, "run_b"), [second, third])
    run(os.path.join(out, "run_twins"), [first, first])
    print(f"drc_windows cases: written under {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
