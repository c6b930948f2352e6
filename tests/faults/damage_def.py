#!/usr/bin/env python3
# ============================================================================
# damage_def.py
# Planted layout faults in a copy of a DEF
# ============================================================================

import argparse
import os
import pathlib
import re
import sys

COMPONENT = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(R|L)(\s)")
NOT_COUNTED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# ----------------------------------------------------------------------------
# One pin to the west edge
# ----------------------------------------------------------------------------

def pin_to_west_edge(lines, pin):
    die = next((line for line in lines if line.startswith("DIEAREA")), None)
    if die is None:
        sys.exit("no DIEAREA")
    west = int(re.findall(r"-?\d+", die)[0])

    # A pin entry runs from its "- NAME + NET" line to the line ending in ";"
    start = next((i for i, line in enumerate(lines) if re.match(rf"\s*- {re.escape(pin)} \+ NET ", line)), None)
    if start is None:
        sys.exit(f"no pin {pin}")
    half_width = 0
    for i in range(start, len(lines)):
        layer = re.search(r"\+ LAYER \S+ \( (-?\d+) ", lines[i])
        if layer:
            half_width = abs(int(layer.group(1)))
        place = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \).*)", lines[i], re.S)
        if place:
            lines[i] = f"{place.group(1)}{west + half_width}{place.group(3)}"
            return f"{pin} moved from x = {place.group(2)} to x = {west + half_width}"
        if lines[i].rstrip().endswith(";"):
            break
    sys.exit(f"pin {pin} has no placement")


# ----------------------------------------------------------------------------
# Every second logic cell to SLVT
# ----------------------------------------------------------------------------

def cells_to_slvt(lines):
    in_components = False
    seen = 0
    swapped = 0
    for i, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and (match := COMPONENT.match(line)) and not NOT_COUNTED.match(match.group(2)):
            seen += 1
            if seen % 2 == 0:
                lines[i] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}{line[match.end():]}"
                swapped += 1
    return f"{swapped} of {seen} RVT and LVT cells swapped to SLVT"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["pin-west", "slvt"])
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("pin", nargs="?")
    args = parser.parse_args()

    lines = args.def_file.read_text().splitlines(keepends=True)
    if args.fault == "pin-west":
        if not args.pin:
            parser.error("pin-west needs a pin name")
        message = pin_to_west_edge(lines, args.pin)
    else:
        message = cells_to_slvt(lines)

    # A new file replaces the old one, so a hard link to the flow's DEF is
    # never written through.
    temporary = args.def_file.with_suffix(".damaged")
    temporary.write_text("".join(lines))
    os.replace(temporary, args.def_file)
    print(f"{message} in {args.def_file}")


if __name__ == "__main__":
    main()
