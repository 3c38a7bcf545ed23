"""Two GDS files hold the same layout: the same cells, with the same shapes
on the same layers and the same instances, whatever their time stamps.
Prints 'PASS identical' or 'FAIL different' with both paths, and exits 1 on
a difference or on a file that can't be read. Run with $PYTHON_EXE, which
has KLayout's module."""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_same.py FIRST.gds SECOND.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL {path} can't be read: {error}")
            sys.exit(1)
        if layout.cells() == 0:
            print(f"FAIL {path} holds no cell")
            sys.exit(1)
        layouts.append(layout)
    same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.SmartCellMapping)
    print(f"{'PASS identical' if same else 'FAIL different'}: {sys.argv[1]} and {sys.argv[2]}")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
