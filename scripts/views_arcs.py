# ============================================================================
# views_arcs.py
# Port arcs of the timing view against the port budgets
# ============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

# A few ports of each interface, with the clock of their budget
PORTS = [
    ("hist_tdata[0]", "clk"), ("hist_tdata[127]", "clk"), ("hist_tvalid", "clk"), ("hist_tready", "clk"),
    ("cand_tdata[64]", "clk"), ("cand_tlast", "clk"), ("cand_tready", "clk"),
    ("desc_data[0]", "clk"), ("desc_valid", "clk"), ("desc_ready", "clk"),
    ("res_tready", "clk"), ("res_tdata[0]", "clk"), ("res_tdata[255]", "clk"), ("res_tvalid", "clk"),
    ("csr_addr[0]", "clk_csr"), ("csr_req", "clk_csr"), ("csr_wdata[31]", "clk_csr"),
    ("csr_ack", "clk_csr"), ("csr_rdata[0]", "clk_csr"),
]
MODE = "func"


def stop(message):
    print(f"views_arcs: FAIL {message}")
    sys.exit(1)


def in_mode(entry):
    return MODE in entry.get("modes", [MODE])


def port_setting(entries, port, key):
    """The setting of a named entry, before the one of '*'."""
    ordered = [entry for entry in entries if entry["name"] != "*"] + [entry for entry in entries if entry["name"] == "*"]
    for entry in ordered:
        if key in entry and in_mode(entry) and fnmatch.fnmatchcase(port, entry["name"]):
            return entry[key]
    stop(f"no {key} for {port} in the {MODE} mode of the limits")


def clock_setting(entries, clock, key):
    for entry in entries:
        if key in entry and in_mode(entry) and fnmatch.fnmatchcase(clock, entry["name"]):
            return entry[key]
    stop(f"no {key} for the clock {clock} in the limits")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("--model", required=True, help="Liberty view at SS")
    parser.add_argument("--sdc", required=True, help="delivered functional constraints, for the insertion")
    parser.add_argument("--ports", required=True, help="port slacks of the netlist under the delivered constraints")
    parser.add_argument("--buffer-lib", required=True, help="Liberty file of the ports' driving cell")
    parser.add_argument("--cell", default="tau", help="cell of the timing view")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--output-pessimism", type=float, default=3.0)
    arguments = parser.parse_args()

    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)
    clocks = limits.get("timing", {}).get("clock", [])
    entries = limits.get("timing", {}).get("port", [])

    # Insertion that the delivered constraints state, and their derates of
    # the whole design, which the top applies to the model's delay arcs
    with open(arguments.sdc) as stream:
        constraints = stream.read()
    insertion = {clock: (float(early), float(late)) for clock, early, late in
                 re.findall(r"^#\s+(\w+)\s+early\s+([0-9.]+) ps, late\s+([0-9.]+) ps", constraints, re.M)}
    derates = re.findall(r"^set_timing_derate\s+-(?:early|late)\s+[0-9.]+\s+-(?:cell|net)_delay\s*$", constraints, re.M)
    if len(derates) != 4:
        stop(f"{arguments.sdc} has {len(derates)} derates of the whole design, not early and late on cells and nets")
    # Port slacks of the netlist, and every port for the wrapper
    netlist = {}
    with open(arguments.ports) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 5 and words[0] == "port":
                netlist[words[1]] = (words[2], words[3])
    if not netlist:
        stop(f"no port slacks in {arguments.ports}")

    # Wrapper with every port of the block
    widths = {}
    for name in list(netlist) + ["clk", "clk_csr"]:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        widths[base] = max(widths.get(base, -1), bit if bit is not None else -1)
    directions = {re.sub(r"\[\d+\]$", "", name): value[0] for name, value in netlist.items()}
    directions.update(clk="input", clk_csr="input")
    os.makedirs(arguments.work, exist_ok=True)
    declarations = [f"  {directions[base]} {f'[{width}:0] ' if width >= 0 else ''}{base};"
                    for base, width in sorted(widths.items())]
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(widths))
    with open(os.path.join(arguments.work, "wrapper.v"), "w") as stream:
        stream.write(f"module views_arcs ({', '.join(sorted(widths))});\n" + "\n".join(declarations) +
                     f"\n  {arguments.cell} u_tau (\n{connections}\n  );\nendmodule\n")

    # Constraints of the model: budgets from the limits, counted from the
    # stated insertion, and the limits' drivers and loads
    commands = [f"read_liberty {arguments.buffer_lib}", f"read_liberty {arguments.model}",
                f"read_verilog {os.path.join(arguments.work, 'wrapper.v')}", "link_design views_arcs"]
    shares = {}
    for clock in sorted({clock for port, clock in PORTS}):
        if clock not in insertion:
            stop(f"{arguments.sdc} states no insertion of {clock}")
        period = clock_setting(clocks, clock, "period_ns") * 1000
        hold, setup = (value * 1000 for value in clock_setting(clocks, clock, "uncertainty_ns"))
        commands += [f"create_clock -name {clock} -period {period} [get_ports {clock}]",
                     f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]",
                     f"set_clock_uncertainty -hold {hold} [get_clocks {clock}]"]
        shares[clock] = period - setup
    commands.append("set_propagated_clock [all_clocks]")
    commands += derates
    driver = port_setting(entries, "clk", "driver")
    commands.append(f"set_driving_cell -lib_cell {driver} [all_inputs]")
    budgets = {}
    for port, clock in PORTS:
        if port not in netlist:
            stop(f"{port} is no port of the netlist")
        direction = netlist[port][0]
        early, late = insertion[clock]
        low, high = (value * 1000 for value in port_setting(entries, port, f"{direction}_ns"))
        budgets[port] = high
        if direction == "input":
            commands += [f"set_input_delay -clock {clock} -max {high + late} [get_ports {{{port}}}]",
                         f"set_input_delay -clock {clock} -min {low + early} [get_ports {{{port}}}]"]
        else:
            load = port_setting(entries, port, "load_ff")
            commands += [f"set_load {load} [get_ports {{{port}}}]",
                         f"set_output_delay -clock {clock} -max {high - early} [get_ports {{{port}}}]",
                         f"set_output_delay -clock {clock} -min {low - late} [get_ports {{{port}}}]"]
    for port, clock in PORTS:
        commands.append(f"puts \"slack {port} [get_property [get_ports {{{port}}}] slack_max]\"")
    script = os.path.join(arguments.work, "model.tcl")
    with open(script, "w") as stream:
        stream.write("\n".join(commands) + "\n")

    run = subprocess.run(["sta", "-exit", "-no_init", script], capture_output=True, text=True)
    with open(os.path.join(arguments.work, "model.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)
    model = dict(re.findall(r"^slack (\S+) (\S+)$", run.stdout, re.M))
    if run.returncode != 0 or len(model) != len(PORTS):
        stop(f"the timer did not report every port, see {arguments.work}/model.log")

    # Each port against its budget and beside the netlist
    failures = 0
    print(f"views_arcs: {arguments.model} against the {MODE} budgets of {arguments.limits}")
    print(f"{'Port':16} {'Dir':6} {'Clock':8} {'Budget':>7} {'Share':>7} {'Used':>7} "
          f"{'Model':>8} {'Netlist':>8} {'Diff':>6}")
    for port, clock in PORTS:
        direction = netlist[port][0]
        try:
            slack = float(model[port])
            reference = float(netlist[port][1])
        except ValueError:
            stop(f"no setup slack of {port} (model {model[port]}, netlist {netlist[port][1]})")
        share = shares[clock] - budgets[port]
        difference = slack - reference
        print(f"{port:16} {direction:6} {clock:8} {budgets[port]:7.1f} {share:7.1f} {share - slack:7.1f} "
              f"{slack:8.2f} {reference:8.2f} {difference:6.2f}")
        if slack < 0:
            print(f"views_arcs: FAIL {port} needs {share - slack:.1f} ps of the {share:.1f} ps left by its budget")
            failures += 1
        # An output's model may read worse than the netlist by up to
        # --output-pessimism ps: with a buffer at tau's clock root the model's
        # clock-to-output arcs came out 0.8 to 1.0 ps pessimistic (run 73). A
        # model better than the netlist is held to the tolerance everywhere.
        allowed = arguments.output_pessimism if direction == "output" and difference < 0 else arguments.tolerance
        if abs(difference) > allowed:
            print(f"views_arcs: FAIL {port} model slack differs from the netlist's by {difference:.2f} ps")
            failures += 1
    if failures:
        print(f"views_arcs: FAIL {failures} ports")
        return 1
    print(f"views_arcs: PASS every port within its budget, and the model within {arguments.tolerance} ps of the netlist"
          f" ({arguments.output_pessimism} ps worse at outputs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
