#!/usr/bin/env python3
# ============================================================================
# frozen_except.py
# Frozen-check exceptions from an ECO comparison report
# ============================================================================

# Prints the [frozen] except list of an ECO configuration: every logic cell
# of the base that the ECO removed, by name, and the ECO's new flops by the
# pattern of their registers. The sign-off configuration holds the output
# between its marker comments; --write puts it there.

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
    parser.add_argument("--write", type=pathlib.Path, help="sign-off configuration whose list to replace")
    args = parser.parse_args()

    names = removed_cells(args.report) + args.flops
    lines = ["except = ["]
    for start in range(0, len(names), 4):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[start:start + 4]) + ",")
    lines.append("]")
    if not args.write:
        print("\n".join(lines))
        return 0

    text = args.write.read_text().splitlines()
    begin = [i for i, line in enumerate(text) if line == "# begin except"]
    end = [i for i, line in enumerate(text) if line == "# end except"]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise ValueError(f"{args.write}: no single pair of '# begin except' and '# end except' lines")
    text[begin[0] + 1:end[0]] = lines
    args.write.write_text("\n".join(text) + "\n")
    print(f"{args.write}: {len(names)} exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
