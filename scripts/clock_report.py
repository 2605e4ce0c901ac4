#!/usr/bin/env python3
import argparse
import collections
import csv
import sys

# The specification's limits, in ps at SS with the 5% late derate.
INSERTION_CAP = 560.0
LANE_INSERTION_CAP = 350.0
LANE_SKEW_CAP = 80.0
CORE_CFG_SKEW_CAP = 100.0

# The top's share up to the partition's pins, measured on the placed top
# (clock trunk plan, sections Latency budget, CFG_CLK and Lane clocks).
LATE_DERATE = 1.05
TOP_CORE_RAW = 68.0 + 212.5 + 1.3
TOP_CORE_DERATED = 71.4 + 223.1 + 1.4
TOP_CFG_DERATED = 441.0
TOP_LANE_DERATED = 5.7

# Revised budget of the clock trunk plan, section Latency budget, raw at SS
# and counted from the top's pin.
ROOT_GATE_BUDGET = 68.0 + 213.0 + 3.0
ROOT_TO_LEAF_BUDGET = 249.0
ROOT_TO_CORRECTION_BUDGET = 50.0
CORRECTION_TO_LEAF_BUDGET = 199.0
LEAF_BUDGET = 533.0


def read_arrivals(path):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["early"] = float(row["early"])
            row["late"] = float(row["late"])
            row["port"] = row["port"] == "1"
            rows.append(row)
    return rows


class Report:
    def __init__(self):
        self.lines = []
        self.missed = 0

    def check(self, name, value, limit, unit="ps"):
        passed = value <= limit
        self.missed += not passed
        self.lines.append((name, f"{value:.1f}", f"{limit:.1f}", "met" if passed else "MISSED"))

    def note(self, name, value):
        self.lines.append((name, f"{value:.1f}", "", ""))

    def print(self):
        width = max(len(line[0]) for line in self.lines)
        print(f"{'figure (ps)':<{width}}  {'measured':>9}  {'limit':>7}  result")
        for name, value, limit, result in self.lines:
            print(f"{name:<{width}}  {value:>9}  {limit:>7}  {result}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", help="table written by flow/clock_report.tcl")
    parser.add_argument("--core-clock", default="CORE_CLK")
    parser.add_argument("--cfg-clock", default="CFG_CLK")
    parser.add_argument("--lane-clock", default="RX_LANE_CLK")
    args = parser.parse_args()

    rows = read_arrivals(args.arrivals)
    sinks = [row for row in rows if row["kind"] in ("register", "sram")]
    gates = {(row["pin"].rsplit("/", 1)[0], row["clock"], row["corner"]): row
             for row in rows if row["kind"] in ("root_gate", "gate")}
    root_gates = sorted({row["pin"].rsplit("/", 1)[0] for row in rows if row["kind"] == "root_gate"})
    region_gates = sorted({row["pin"].rsplit("/", 1)[0] for row in rows if row["kind"] == "gate"})
    if len(root_gates) != 1 or len(region_gates) != 1:
        sys.exit(f"error: expected one root gate and one correction gate, found {root_gates} and {region_gates}")
    root_gate_name = root_gates[0]
    correction_gate_name = region_gates[0]

    def late(clock, corner, region=None):
        return [row["late"] for row in sinks
                if row["clock"] == clock and row["corner"] == corner and (region is None or row["region"] == region)]

    def gate_late(gate, corner="slow"):
        key = (gate, args.core_clock, corner)
        if key not in gates:
            sys.exit(f"error: no arrival at {gate}/CLK for {args.core_clock} at the {corner} corner")
        return gates[key]["late"]

    report = Report()

    # CORE_CLK INSERTION
    core = late(args.core_clock, "slow")
    if not core:
        sys.exit(f"error: no {args.core_clock} arrivals at the slow corner")
    report.check("CORE_CLK insertion from the top's pin, SS", max(core) + TOP_CORE_DERATED, INSERTION_CAP)
    report.note("CORE_CLK partition pin to latest leaf, SS", max(core))
    report.note("CORE_CLK partition pin to earliest leaf, SS", min(core))
    report.note("CORE_CLK partition pin to latest leaf, FF", max(late(args.core_clock, "fast")))

    # REGIONAL GATES
    # Gate budgets are raw, so the late derate is taken back out.
    root_gate = gate_late(root_gate_name) / LATE_DERATE
    correction_gate = gate_late(correction_gate_name) / LATE_DERATE
    root_leaves = max(late(args.core_clock, "slow", root_gate_name)) / LATE_DERATE
    correction_leaves = max(late(args.core_clock, "slow", correction_gate_name)) / LATE_DERATE
    report.check("root gate from the top's pin, SS raw", root_gate + TOP_CORE_RAW, ROOT_GATE_BUDGET)
    report.check("root gate to its latest leaf, SS raw", root_leaves - root_gate, ROOT_TO_LEAF_BUDGET)
    report.check("root region's latest leaf from the top's pin, SS raw", root_leaves + TOP_CORE_RAW, LEAF_BUDGET)
    report.check("root gate to correction gate, SS raw", correction_gate - root_gate, ROOT_TO_CORRECTION_BUDGET)
    report.check("correction gate to its latest leaf, SS raw", correction_leaves - correction_gate, CORRECTION_TO_LEAF_BUDGET)
    report.check("correction region's latest leaf from the top's pin, SS raw", correction_leaves + TOP_CORE_RAW, LEAF_BUDGET)

    # LANE CLOCKS
    lanes = sorted({row["clock"] for row in sinks if row["clock"].startswith(args.lane_clock)})
    if not lanes:
        sys.exit(f"error: no {args.lane_clock} arrivals")
    for lane in lanes:
        for corner, name in (("slow", "SS"), ("fast", "FF")):
            times = late(lane, corner)
            if corner == "slow":
                report.check(f"{lane} insertion from the top's pin, {name}", max(times) + TOP_LANE_DERATED, LANE_INSERTION_CAP)
            report.check(f"{lane} skew, {name}", max(times) - min(times), LANE_SKEW_CAP)

    # CFG_CLK AGAINST CORE_CLK
    cfg = late(args.cfg_clock, "slow")
    if not cfg:
        sys.exit(f"error: no {args.cfg_clock} arrivals at the slow corner")
    cross = max(max(cfg) + TOP_CFG_DERATED - min(core) - TOP_CORE_DERATED,
                max(core) + TOP_CORE_DERATED - min(cfg) - TOP_CFG_DERATED)
    report.check("CORE_CLK to CFG_CLK skew from the top's pin, SS", cross, CORE_CFG_SKEW_CAP)

    # MEAN ARRIVAL
    # Midway between early and late at each register, as the constraints
    # take it for the port budgets, and over the registers on port paths.
    for clock in (args.core_clock, args.cfg_clock):
        for corner, name in (("slow", "SS"), ("fast", "FF")):
            registers = [row for row in sinks if row["kind"] == "register" and row["clock"] == clock and row["corner"] == corner]
            ports = [row for row in registers if row["port"]]
            middle = [(row["early"] + row["late"]) / 2 for row in registers]
            report.note(f"{clock} mean arrival at the registers, {name}", sum(middle) / len(middle))
            if ports:
                port_middle = [(row["early"] + row["late"]) / 2 for row in ports]
                report.note(f"{clock} mean arrival at {len(ports)} port registers, {name}", sum(port_middle) / len(port_middle))

    report.print()
    if report.missed:
        print(f"{report.missed} clock targets missed")
        return 1
    print("every clock target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
