#!/usr/bin/env python3
"""Copy of the top's GDS whose slice cell is left empty"""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--cell", default="mre_slice")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    cell.clear()
    layout.cleanup()
    layout.write(args.out)
    print(f"empty_slice: {args.cell} emptied in {args.out}")


if __name__ == "__main__":
    main()
