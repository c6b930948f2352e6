#!/usr/bin/env python3
# ============================================================================
# lane_trial.py
# Summary of a trial placement of the lanes
# ============================================================================

import argparse
import pathlib
import re
import sys

GROUPS = [
    ("history broadcast", "u_lane[*].item_value[*]"),
    ("weight broadcast", "u_control.u_weight_store.w1_chunk[*]"),
    ("weight broadcast, lane end", "u_lane[*].u_layer1.chunk[*]"),
    ("result writer", "u_result_writer.write_data[*]"),
    ("pooling accumulators", "u_lane[*].u_pool.column[*]"),
]
WORST = re.compile(r"^worst slack (-?[\d.]+) ps")
GROUP = re.compile(r"^\s*(-?[\d.]+)  (\S+)$")
WIRE_LENGTH = re.compile(r"^\[INFO GRT-0018\] Total wirelength: (\d+) um")
CONGESTION = re.compile(r"^\[INFO GRT-0096\] Final congestion report")
TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$")
LANE = re.compile(r"^lane_spread: lane (\d+)\s+(\d+) cells\s+([\d.]+) um2\s+box\s+(.*) um\s+([\d.]+)% (west|east)$")


def read(path, missing):
    if not path.is_file():
        missing.append(f"file {path}")
        return []
    return path.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="placement timing report")
    parser.add_argument("route_log", type=pathlib.Path, help="log of the trial global route")
    parser.add_argument("spread", type=pathlib.Path, help="lane spread report")
    args = parser.parse_args()
    missing = []

    # Worst setup slack at the slow corner, overall and by group
    worst = None
    slack = {}
    in_groups = False
    for line in read(args.timing, missing):
        if line.startswith("== "):
            in_groups = line.startswith("== worst setup slack by register group")
        elif in_groups and (match := GROUP.match(line)):
            slack[match.group(2)] = float(match.group(1))
        elif worst is None and (match := WORST.match(line)):
            worst = float(match.group(1))
    print(f"{'group':28}  {'register':40}  {'slack at SS (ps)':>16}")
    print(f"{'worst path':28}  {'':40}  {worst if worst is not None else 'missing':>16}")
    for name, group in GROUPS:
        print(f"{name:28}  {group:40}  {slack.get(group, 'missing'):>16}")
        if group not in slack:
            missing.append(f"group {group} in {args.timing}")
    if worst is None:
        missing.append(f"worst slack in {args.timing}")

    # Wire length and overflow of the last global route in the log
    wire_length = overflow = None
    final_report = False
    for line in read(args.route_log, missing):
        if match := WIRE_LENGTH.match(line):
            wire_length = int(match.group(1))
        elif CONGESTION.match(line):
            final_report = True
        elif final_report and (match := TOTAL.match(line)):
            overflow = int(match.group(1))
            final_report = False
    print()
    print(f"trial global route  wire length {wire_length if wire_length is not None else 'missing'} um  "
          f"overflow {overflow if overflow is not None else 'missing'} (total of the final congestion report)")
    if wire_length is None or overflow is None:
        missing.append(f"wire length or overflow in {args.route_log}")

    # Lane spread
    print()
    print(f"{'lane':>4}  {'cells':>6}  {'area um2':>9}  {'box um (x0 y0 x1 y1)':>31}  {'own side':>12}")
    lanes = 0
    spread = read(args.spread, missing)
    for line in spread:
        if match := LANE.match(line):
            lane, cells, area, box, share, side = match.groups()
            print(f"{lane:>4}  {cells:>6}  {area:>9}  {' '.join(box.split()):>31}  {share:>6}% {side}")
            lanes += 1
    if lanes == 0 or not any(line.startswith("lane_spread: PASS") for line in spread):
        missing.append(f"passing lane spread in {args.spread}")

    for item in missing:
        print(f"lane_trial: FAIL no {item}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
