#!/usr/bin/env python3
# ============================================================================
# frozen_except.py
# Frozen-check exceptions from an ECO comparison report
# ============================================================================

# Prints the [frozen] except list of an ECO configuration: every logic cell
# of the base that the ECO removed, by name, and the ECO's new flops by the
# pattern of their registers. The sign-off configuration holds the output
# between its marker comments.

import argparse
import pathlib
import sys


def removed_cells(report):
    names = []
    section = None
    for line in report.read_text().splitlines():
        if line and not line.startswith(" "):
            section = line.strip()
            continue
        if section == "Cells removed" and line.strip():
            names.append(line.split()[0])
    if not names:
        raise ValueError(f"{report}: no section 'Cells removed' with names")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path, help="eco_compare.rpt of the ECO")
    parser.add_argument("--flops", nargs="+", required=True, help="patterns of the ECO's new flops")
    args = parser.parse_args()

    names = removed_cells(args.report) + args.flops
    print("except = [")
    for start in range(0, len(names), 4):
        print("    " + ", ".join(f'"{name}"' for name in names[start:start + 4]) + ",")
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
