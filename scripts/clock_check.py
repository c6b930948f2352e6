#!/usr/bin/env python3
# ============================================================================
# clock_check.py
# Clock insertion, spread and port-register window
# ============================================================================

import argparse
import pathlib
import re
import sys

SINKS = re.compile(r"^(\S+)\s+(\S+)\s+all sinks\s+\d+\s+insertion\s+(-?[\d.]+) to\s+(-?[\d.]+), spread\s+(-?[\d.]+) ps")
PORTS = re.compile(r"^(\S+)\s+(\S+)\s+port registers\s+\d+\s+offset from mean\s+(-?[\d.]+) to\s+(-?[\d.]+) ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--insertion", type=float, nargs=2, default=[300.0, 380.0])
    parser.add_argument("--spread", type=float, default=60.0)
    parser.add_argument("--window", type=float, default=25.0)
    args = parser.parse_args()

    sinks = {}
    ports = {}
    for line in args.report.read_text().splitlines():
        if match := SINKS.match(line):
            clock, corner, low, high, spread = match.groups()
            sinks[(clock, corner)] = (float(low), float(high), float(spread))
        elif match := PORTS.match(line):
            clock, corner, low, high = match.groups()
            ports[(clock, corner)] = (float(low), float(high))
        elif line.strip():
            continue

    failures = []

    def judge(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # Every clock at both corners must be in the report
    for clock in ("clk", "clk_csr"):
        for corner in ("slow", "fast"):
            if (clock, corner) not in sinks or (clock, corner) not in ports:
                judge(False, f"{clock} at {corner}: missing from {args.report}")

    # Insertion of clk at SS, the specification's window
    if ("clk", "slow") in sinks:
        low, high, _ = sinks[("clk", "slow")]
        judge(args.insertion[0] <= low and high <= args.insertion[1],
              f"clk insertion at slow {low:.1f} to {high:.1f} ps, limit {args.insertion[0]:.0f} to {args.insertion[1]:.0f}")
    if ("clk_csr", "slow") in sinks:
        low, high, _ = sinks[("clk_csr", "slow")]
        print(f"note  clk_csr insertion at slow {low:.1f} to {high:.1f} ps")

    # Spread of every clock, and the port registers around the mean
    for (clock, corner), (low, high, spread) in sorted(sinks.items()):
        judge(spread <= args.spread, f"{clock} spread at {corner} {spread:.1f} ps, limit {args.spread:.0f}")
    for (clock, corner), (low, high) in sorted(ports.items()):
        judge(max(-low, high) <= args.window,
              f"{clock} port registers at {corner} {low:+.1f} to {high:+.1f} ps from the mean, limit {args.window:.0f}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
