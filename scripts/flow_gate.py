#!/usr/bin/env python3
# ============================================================================
# flow_gate.py
# Holds the flow's own results to the open list
# ============================================================================

import argparse
import json
import pathlib
import re
import sys


def read_pending(path):
    keys = set()
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing; an empty open list holds its header only")
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_metrics(logs, stage):
    path = logs / f"{stage}.json"
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    return json.loads(path.read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--stage", choices=["place", "route", "eco"], default="route")
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
    except FileNotFoundError as error:
        print(f"FAIL  {error}")
        return 1
    failures = []
    notes = []

    def judge(key, ok, text):
        if ok:
            notes.append(f"pass  {text}")
        elif key in pending:
            notes.append(f"open  {text} (listed as {key})")
        else:
            failures.append(f"FAIL  {text} (not listed in {args.pending})")

    # Errors of every stage that ran
    stages = ["2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
              "3_3_place_gp", "3_4_place_resized", "3_5_place_dp"]
    if args.stage == "route":
        stages += ["5_1_grt", "5_2_route", "6_report"]
    elif args.stage == "eco":
        stages = ["6_report"]
    for stage in stages:
        metrics = read_metrics(args.logs, stage)
        errors = [value for key, value in metrics.items() if key.endswith("flow__errors__count")]
        if not errors:
            raise KeyError(f"{stage}: no error count in its metrics")
        judge("flow_errors", sum(errors) == 0, f"{stage}: {int(sum(errors))} errors")

    # Slack at the last stage
    if args.stage in ("route", "eco"):
        final = read_metrics(args.logs, "6_report")
        setup = final["finish__timing__setup__ws"]
        hold = final["finish__timing__hold__ws"]
        judge("flow_setup_slack", setup >= 0, f"setup slack after routing {setup:.1f} ps")
        judge("flow_hold_slack", hold >= 0, f"hold slack after routing {hold:.1f} ps")

    # Router violations
    if args.stage == "route":
        route = read_metrics(args.logs, "5_2_route")
        drc = route["detailedroute__route__drc_errors"]
        judge("flow_router_drc", drc == 0, f"router violations {int(drc)}")
    elif args.stage == "eco":
        path = args.logs / "eco_layout.log"
        if not path.exists():
            raise FileNotFoundError(f"{path} is missing")
        found = re.findall(r"^eco: router check: (\d+) DRC violations, (\d+) wiring faults", path.read_text(), re.M)
        if len(found) != 1:
            raise ValueError(f"{path}: {len(found)} router check lines, expected 1")
        drc, faults = (int(value) for value in found[0])
        judge("flow_router_drc", drc == 0 and faults == 0, f"router violations {drc}, wiring faults {faults}")
    if args.stage == "place":
        placed = read_metrics(args.logs, "3_5_place_dp")
        setup = placed["detailedplace__timing__setup__ws"]
        judge("flow_setup_slack", setup >= 0, f"setup slack after placement {setup:.1f} ps")

    for line in notes + failures:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
