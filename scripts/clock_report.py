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
PARTITION_SKEW_CAP = 100.0

# The top's share up to the partition's pins, the latest port of the routed
# and extracted 561.60 x 280.80 um top (run record ananke_pcs outline at
# 2:1; the lane figure from the clock trunk plan, section Lane clocks).
LATE_DERATE = 1.05
TOP_CORE_DERATED = 278.3
TOP_CORE_RAW = TOP_CORE_DERATED / LATE_DERATE
TOP_CFG_DERATED = 415.6
TOP_LANE_DERATED = 5.7

# Budget of the clock trunk plan for the 2:1 outline, section Latency
# budget, raw at SS and counted from the top's pin.
LEAF_BUDGET = 533.0
TAP_BUDGET = 85.0 + 180.0
ROOT_GATE_BUDGET = TAP_BUDGET + 3.0 + 65.0
ROOT_TO_LEAF_BUDGET = LEAF_BUDGET - ROOT_GATE_BUDGET
ROOT_TO_CORRECTION_BUDGET = 72.0
CORRECTION_TO_LEAF_BUDGET = ROOT_TO_LEAF_BUDGET - ROOT_TO_CORRECTION_BUDGET
RETRY_GATE_BUDGET = TAP_BUDGET + 120.0
RETRY_TO_LEAF_BUDGET = LEAF_BUDGET - RETRY_GATE_BUDGET
PORT_COUNT = 4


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


def bare(name):
    return name.replace("\\", "")


def regions_of(path, prefix=""):
    return {prefix + bare(row["pin"]): row["region"] for row in read_arrivals(path)}


def top_report(args):
    rows = read_arrivals(args.top[0]) + read_arrivals(args.top[1])
    own = read_arrivals(args.top_regions)
    regions = {bare(row["pin"]): row["region"] for row in own}
    for port in range(PORT_COUNT):
        regions.update(regions_of(args.partition_regions, f"u_port{port}/"))
    for row in rows:
        row["pin"] = bare(row["pin"])
        row["level"] = row["pin"].split("/")[0] if row["pin"].startswith("u_port") else "top"
        if row["kind"] == "trunk":
            row["region"] = ""
            continue
        if row["pin"] not in regions:
            sys.exit(f"error: {row['pin']} has no region in either level's table")
        row["region"] = regions[row["pin"]]

    def select(clock, corner, kinds=("register", "sram"), level=None, region=None):
        return [row for row in rows if row["clock"] == clock and row["corner"] == corner and row["kind"] in kinds
                and (level is None or row["level"] == level) and (region is None or row["region"] == region)]

    def gate(name, corner="slow"):
        found = [row for row in rows if row["kind"] == "gate" and row["pin"] == f"{name}/CLK"
                 and row["clock"] == args.core_clock and row["corner"] == corner]
        if len(found) != 1:
            sys.exit(f"error: no single {args.core_clock} arrival at {name}/CLK at the {corner} corner")
        return found[0]["late"]

    # The partitions' clock pins are read in the top's own table, which
    # times the same wires with the partition's model at the pin.
    def trunk(pin, clock):
        found = [row["late"] for row in rows if row["kind"] == "trunk" and row["pin"] == pin
                 and row["clock"] == clock and row["corner"] == "slow"]
        found += [row["late"] for row in own if row["pin"] == pin and pin.startswith("u_port")
                  and row["clock"] == clock and row["corner"] == "slow"]
        if len(found) != 1:
            sys.exit(f"error: no single {clock} arrival at {pin} at the slow corner")
        return found[0] / LATE_DERATE

    report = Report()

    # TRUNK
    # Raw segments at SS, the late derate taken back out.
    for clock, stem, pin in ((args.core_clock, "core", "core_clk"), (args.cfg_clock, "cfg", "cfg_clk")):
        root_in = trunk(f"clock_trunk_{stem}_root/A", clock)
        root_out = trunk(f"clock_trunk_{stem}_root/Y", clock)
        report.note(f"{clock} top's pin to the trunk root's input, raw", root_in)
        report.note(f"{clock} top's pin to the trunk root's output, raw", root_out)
        for port in range(PORT_COUNT):
            tap = trunk(f"clock_trunk_{stem}_tap_{port}/Y", clock)
            partition = trunk(f"u_port{port}/{pin}", clock)
            report.note(f"{clock} port {port} trunk root to tap, raw", tap - root_out)
            report.note(f"{clock} port {port} tap to partition pin, raw", partition - tap)

    # CORE_CLK INSERTION
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        sinks = select(args.core_clock, corner)
        if not sinks:
            sys.exit(f"error: no {args.core_clock} arrivals at the {corner} corner")
        latest = max(sinks, key=lambda row: row["late"])
        if corner == "slow":
            report.check(f"CORE_CLK insertion from the top's pin, {len(sinks)} flops and SRAMs, SS", latest["late"], INSERTION_CAP)
            report.note(f"  latest at {latest['pin']}", latest["late"])
        else:
            report.note("CORE_CLK insertion from the top's pin, FF", latest["late"])

    # SKEW ACROSS THE PARTITIONS
    # The target binds the four partitions' registers. The top's own
    # registers are shown beside them: its intake registers are clocked
    # early on purpose, ahead of the balance chain, so the spread over both
    # levels is a note and no target.
    partitions = [f"u_port{port}" for port in range(PORT_COUNT)]
    for clock in (args.core_clock, args.cfg_clock):
        for corner, name in (("slow", "SS"), ("fast", "FF")):
            registers = select(clock, corner, ("register",))
            inside = [row["late"] for row in registers if row["level"] in partitions]
            if not inside:
                sys.exit(f"error: no {clock} registers in the partitions at the {corner} corner")
            check = report.check if corner == "slow" else (lambda label, value, limit: report.note(label, value))
            check(f"{clock} skew over {len(inside)} registers of the four partitions, {name}", max(inside) - min(inside), PARTITION_SKEW_CAP)
            late = [row["late"] for row in registers]
            report.note(f"  {clock} spread over {len(late)} registers of both levels, {name}", max(late) - min(late))
            for level in ["top"] + partitions:
                own = [row["late"] for row in registers if row["level"] == level]
                if own and corner == "slow":
                    report.note(f"  {level} registers, earliest, {name}", min(own))
                    report.note(f"  {level} registers, latest, {name}", max(own))

    core = [row["late"] for row in select(args.core_clock, "slow", ("register",)) if row["level"] in partitions]
    cfg = [row["late"] for row in select(args.cfg_clock, "slow", ("register",)) if row["level"] in partitions]
    report.check("CORE_CLK to CFG_CLK skew over the four partitions, SS", max(max(cfg) - min(core), max(core) - min(cfg)), CORE_CFG_SKEW_CAP)

    # REGIONAL GATES
    # Raw figures, the late derate taken back out, against the budget split.
    def leaves(region, level):
        late = [row["late"] for row in select(args.core_clock, "slow", level=level, region=region)]
        if not late:
            sys.exit(f"error: no {args.core_clock} leaves behind {level} {region}")
        return max(late) / LATE_DERATE

    for port in range(PORT_COUNT):
        level = f"u_port{port}"
        root = gate(f"{level}/{args.root_gate}") / LATE_DERATE
        correction = gate(f"{level}/{args.correction_gate}") / LATE_DERATE
        root_leaf = leaves(args.root_gate, level)
        correction_leaf = leaves(args.correction_gate, level)
        report.check(f"port {port} root gate from the top's pin, raw", root, ROOT_GATE_BUDGET)
        report.check(f"port {port} root gate to its latest leaf, raw", root_leaf - root, ROOT_TO_LEAF_BUDGET)
        report.check(f"port {port} root region's latest leaf, raw", root_leaf, LEAF_BUDGET)
        report.check(f"port {port} root gate to correction gate, raw", correction - root, ROOT_TO_CORRECTION_BUDGET)
        report.check(f"port {port} correction gate to its latest leaf, raw", correction_leaf - correction, CORRECTION_TO_LEAF_BUDGET)
        report.check(f"port {port} correction region's latest leaf, raw", correction_leaf, LEAF_BUDGET)
    for port in range(PORT_COUNT):
        name = args.retry_gate.format(port=port)
        retry = gate(name) / LATE_DERATE
        retry_leaf = leaves(name, "top")
        report.check(f"port {port} retry gate from the top's pin, raw", retry, RETRY_GATE_BUDGET)
        report.check(f"port {port} retry gate to its latest leaf, raw", retry_leaf - retry, RETRY_TO_LEAF_BUDGET)
        report.check(f"port {port} retry region's latest leaf, raw", retry_leaf, LEAF_BUDGET)

    # LANE CLOCKS
    lanes = sorted({row["clock"] for row in rows if row["clock"].startswith(args.lane_clock)},
                   key=lambda clock: int(clock[len(args.lane_clock):]))
    if len(lanes) != 4 * PORT_COUNT:
        sys.exit(f"error: {len(lanes)} lane clocks reach registers, not {4 * PORT_COUNT}")
    worst_insertion = max(max(row["late"] for row in select(lane, "slow")) for lane in lanes)
    report.check("RX_LANE_CLK insertion from the top's pins, worst lane, SS", worst_insertion, LANE_INSERTION_CAP)
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        worst_skew = max(max(row["late"] for row in select(lane, corner)) - min(row["late"] for row in select(lane, corner))
                         for lane in lanes)
        report.check(f"RX_LANE_CLK skew, worst lane, {name}", worst_skew, LANE_SKEW_CAP)

    # MEAN ARRIVAL
    # Midway between early and late, as the port budgets take it.
    for clock in (args.core_clock, args.cfg_clock):
        for corner, name in (("slow", "SS"), ("fast", "FF")):
            registers = select(clock, corner, ("register",))
            ports = [row for row in registers if row["port"] and row["level"] == "top"]
            middle = [(row["early"] + row["late"]) / 2 for row in registers]
            report.note(f"{clock} mean arrival at the registers of both levels, {name}", sum(middle) / len(middle))
            if ports:
                port_middle = [(row["early"] + row["late"]) / 2 for row in ports]
                report.note(f"{clock} mean arrival at the top's {len(ports)} port registers, {name}", sum(port_middle) / len(port_middle))

    report.print()
    if report.missed:
        print(f"{report.missed} clock targets missed")
        return 1
    print("every clock target met")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals", nargs="?", help="a partition's table written by flow/clock_report.tcl")
    parser.add_argument("--top", nargs=2, metavar=("SLOW", "FAST"),
                        help="the top's flat tables written by flow/clock_arrivals_flat.tcl, in place of a partition's")
    parser.add_argument("--top-regions", help="the top's own table, for the regions of its pins")
    parser.add_argument("--partition-regions", help="the partition's own table, for the regions of its pins")
    parser.add_argument("--root-gate", default="u_root_gate.u_icg")
    parser.add_argument("--correction-gate", default="u_decoder.u_correction_gate.u_icg")
    parser.add_argument("--retry-gate", default="u_gbn{port}.u_retry_gate.u_icg")
    parser.add_argument("--core-clock", default="CORE_CLK")
    parser.add_argument("--cfg-clock", default="CFG_CLK")
    parser.add_argument("--lane-clock", default="RX_LANE_CLK")
    args = parser.parse_args()
    if args.top:
        if not args.top_regions or not args.partition_regions:
            parser.error("--top needs --top-regions and --partition-regions")
        return top_report(args)
    if not args.arrivals:
        parser.error("name a partition's table or give --top")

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
