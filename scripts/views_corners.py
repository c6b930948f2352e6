# ============================================================================
# views_corners.py
# Clock-to-output and input check arcs of the timing views, corner by corner
# ============================================================================

# Each timing view must hold the delays of its own corner. A view written in
# a session with several corners loaded takes the slow corner's clock-to-output
# at the fast corner too, which hides hold misses at the top. For a few ports
# of each interface, the largest value of each arc's tables must fall from
# the slow view to the typical one and from there to the fast one, and the
# fast clock-to-output must lie clearly below the slow one.

import argparse
import re
import sys

# Output ports with their clock, and input ports whose hold arcs are compared
OUTPUTS = [("res_tdata[0]", "clk"), ("res_tvalid", "clk"), ("hist_tready", "clk"), ("cand_tready", "clk"),
           ("desc_ready", "clk"), ("csr_ack", "clk_csr"), ("csr_rdata[0]", "clk_csr")]
INPUTS = [("hist_tdata[0]", "clk"), ("cand_tdata[64]", "clk"), ("desc_data[0]", "clk"), ("res_tready", "clk"),
          ("csr_wdata[31]", "clk_csr")]
CORNERS = ["slow", "typical", "fast"]


def stop(message):
    print(f"views_corners: FAIL {message}")
    sys.exit(1)


def block_after(text, start):
    """The text between the brace that follows start and its partner."""
    opening = text.find("{", start)
    if opening < 0:
        return None
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    return None


def arc_maximum(view, text, port, clock, kinds, tables):
    """Largest value of the named tables in the port's arcs of the given timing types."""
    match = re.search(r'\bpin\s*\(\s*"?' + re.escape(port) + r'"?\s*\)', text)
    if not match:
        stop(f"{view} has no pin {port}")
    pin = block_after(text, match.end())
    if pin is None:
        stop(f"{view}: the pin {port} is not closed")
    values = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)", pin):
        arc = block_after(pin, timing.end())
        if arc is None:
            stop(f"{view}: an arc of {port} is not closed")
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', arc)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
        if not related or related.group(1) != clock or not kind or kind.group(1) not in kinds:
            continue
        for table in re.finditer(r"\b(" + "|".join(tables) + r")\s*\(\s*\w*\s*\)", arc):
            body = block_after(arc, table.end())
            numbers = re.search(r'values\s*\(([^)]*)\)', body or "")
            if not numbers:
                stop(f"{view}: a {table.group(1)} table of {port} has no values")
            values += [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?\d+)?", numbers.group(1))]
    if not values:
        stop(f"{view} has no {'/'.join(kinds)} arc of {port} from {clock}")
    return max(values)


def main():
    parser = argparse.ArgumentParser()
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"timing view at the {corner} corner")
    parser.add_argument("--ratio", type=float, default=0.8,
                        help="largest fast clock-to-output as a share of the slow one")
    arguments = parser.parse_args()

    texts = {}
    for corner in CORNERS:
        with open(getattr(arguments, corner)) as stream:
            texts[corner] = stream.read()

    rows = []
    for port, clock in OUTPUTS:
        rows.append((port, "clock to output", [arc_maximum(getattr(arguments, corner), texts[corner], port, clock,
                                                           ("rising_edge",), ("cell_rise", "cell_fall"))
                                               for corner in CORNERS]))
    for port, clock in INPUTS:
        rows.append((port, "hold", [arc_maximum(getattr(arguments, corner), texts[corner], port, clock,
                                                ("hold_rising",), ("rise_constraint", "fall_constraint"))
                                    for corner in CORNERS]))

    print(f"views_corners: largest value of each arc, in the views' time unit")
    print(f"{'Port':16} {'Arc':16} {'Slow':>9} {'Typical':>9} {'Fast':>9}")
    failures = 0
    for port, arc, (slow, typical, fast) in rows:
        print(f"{port:16} {arc:16} {slow:9.4f} {typical:9.4f} {fast:9.4f}")
        if arc == "clock to output":
            if not slow > typical > fast:
                print(f"views_corners: FAIL {port} clock to output does not fall from slow to typical to fast")
                failures += 1
            elif fast > arguments.ratio * slow:
                print(f"views_corners: FAIL {port} fast clock to output {fast:.4f} is over "
                      f"{arguments.ratio} of the slow {slow:.4f}")
                failures += 1
        elif slow == typical == fast:
            print(f"views_corners: FAIL {port} hold arc is the same in all three views")
            failures += 1
    if failures:
        print(f"views_corners: FAIL {failures} arcs")
        return 1
    print(f"views_corners: PASS each view holds the delays of its own corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
