# ============================================================================
# views_rename_gds.py
# Top cell of the flow's GDS renamed for the views
# ============================================================================

import argparse
import shutil
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True, help="name of the top cell in the written GDS")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"views_rename_gds: FAIL {arguments.source} has {len(tops)} top cells, not exactly one")
    top = tops[0]

    # A file that already has the name is copied as it is
    if top.name == arguments.cell:
        shutil.copyfile(arguments.source, arguments.target)
        print(f"views_rename_gds: copied {arguments.source}, top cell {top.name}")
        return 0

    if layout.has_cell(arguments.cell):
        sys.exit(f"views_rename_gds: FAIL {arguments.source} already holds a cell {arguments.cell} below {top.name}")
    design = top.name
    top.name = arguments.cell
    layout.write(arguments.target)
    print(f"views_rename_gds: wrote {arguments.target}, top cell {design} renamed {arguments.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
