#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
# cycles of the stream that a match must cover, so that it is not chance
MATCH_CYCLES = 64
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) registers, trees (.*), in (\S+), out (\S+)$")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")


class CheckError(Exception):
    pass


# a netlist name may start with an escape, a chain list escapes brackets
def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.instances = {}
        self.driver = {}

    def bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        return [f"{port}[{index}]" for index in range(width[0], width[1] - 1, -1)]


def split_statements(body):
    statement = []
    for line in body.splitlines():
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield "\n".join(statement)
            statement = []


def expand(expression, width):
    # most significant bit first
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", expression)
        return [unescape(part) for part in parts]
    if expression == "":
        return [None] * width
    return [unescape(expression)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            module = Module(match.group(1))
            modules[module.name] = module
            header, _, body = match.group(2).partition(";")
            module.body = body
    for module in modules.values():
        parse_module(module, modules)
    return modules


def parse_module(module, modules):
    statements = list(split_statements(module.body))
    for statement in statements:
        declaration = PORT_DECLARATION.match(statement)
        if not declaration:
            continue
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is not None:
                module.widths[name] = (int(msb), int(lsb))
            target = module.inputs if direction == "input" else module.outputs
            target.update(module.bits(name))

    for statement in statements:
        if re.match(r"^\s*(input|output|inout|wire|assign)\b", statement):
            continue
        instance = INSTANCE.match(statement.rstrip().rstrip(";"))
        if not instance:
            continue
        cell, name, pins = instance.groups()
        name = unescape(name)
        connections = {}
        for pin, expression in PIN.findall(pins):
            child = modules.get(cell)
            if child is not None and pin in child.widths:
                nets = expand(expression, len(child.bits(pin)))
                for bit, net in zip(child.bits(pin), nets):
                    connections[bit] = net
            else:
                connections[pin] = unescape(expression) if expression else None
        module.instances[name] = (cell, connections)
        child = modules.get(cell)
        for pin, net in connections.items():
            if net is None:
                continue
            output = pin in child.outputs if child is not None else pin in CELL_OUTPUTS
            if output:
                module.driver[net] = (name, pin)


def walk_chain(modules, module, port):
    registers = []
    inverters = 0
    latches = 0
    net = port
    steps = 0
    while net not in module.inputs:
        steps += 1
        if steps > 1_000_000:
            raise CheckError(f"{module.name}: {port} loops")
        if net not in module.driver:
            raise CheckError(f"{module.name}: net {net} on the chain to {port} has no driver")
        name, pin = module.driver[net]
        cell, connections = module.instances[name]
        if cell in modules:
            inner = walk_chain(modules, modules[cell], pin)
            registers = [f"{name}.{register}" for register in inner["registers"]] + registers
            inverters += inner["inverters"]
            latches += inner["latches"]
            net = connections.get(inner["start"])
        elif cell.startswith("SDF"):
            registers.insert(0, name)
            net = connections.get("SI")
        elif cell.startswith(("DLL", "DHL")):
            latches += 1
            net = connections.get("D")
        elif cell.startswith(("BUF", "HB")):
            net = connections.get("A")
        elif cell.startswith("INV"):
            inverters += 1
            net = connections.get("A")
        else:
            raise CheckError(f"{module.name}: the chain to {port} passes through {name} ({cell})")
        if net is None:
            raise CheckError(f"{module.name}: {name} ({cell}) on the chain to {port} has an open input")
    return {"start": net, "registers": registers, "inverters": inverters, "latches": latches}


# CHAIN LISTS
def read_chain_list(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("lockups:") or not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        chains.append({
            "index": int(match.group(1)),
            "registers": int(match.group(2)),
            "first": unescape(match.group(4)),
            "last": unescape(match.group(5)),
        })
    if not chains:
        raise CheckError(f"{path}: no chain")
    return chains


# SIMULATION TRACE
def read_trace(path):
    streams = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("in", "out") or not fields[1].isdigit():
            raise CheckError(f"{path}: unparsed line: {line[:60]}")
        streams[(fields[0], int(fields[1]))] = fields[2]
    return streams


def measure(sent, seen):
    # the shift length and inversion under which the output repeats the input
    cycles = len(seen)
    for delay in range(cycles - MATCH_CYCLES + 1):
        for inversion in (0, 1):
            if all(seen[k] in "01" and sent[k - delay] in "01"
                   and int(seen[k]) == int(sent[k - delay]) ^ inversion
                   for k in range(delay, cycles)):
                return delay + 1, inversion
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--chains", nargs="+", required=True, metavar="MODULE=FILE",
                        help="the chain list that the flow wrote for each hardened module")
    parser.add_argument("--trace", help="the shift simulation's record of both chain ends")
    parser.add_argument("--first-stage", default="*.stage1*",
                        help="names of a synchronizer's first stage (stage1 in sync_bit and sync_bus)")
    parser.add_argument("--cycles", action="store_true", help="print the cycles the simulation needs and stop")
    args = parser.parse_args()

    try:
        lists = {}
        for item in args.chains:
            module, _, path = item.partition("=")
            lists[module] = read_chain_list(path)
        if args.cycles:
            print(max(chain["registers"] for chains in lists.values() for chain in chains) + MATCH_CYCLES)
            return 0

        if not args.netlist or not args.top:
            raise CheckError("--netlist and --top are needed")
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {' '.join(args.netlist)}")
        top = modules[args.top]
        streams = read_trace(args.trace) if args.trace else None
    except (CheckError, OSError) as error:
        print(f"scan_shift_check: {error}")
        return 1

    # chain list entries by their first and last register, full names
    listed = {}
    for module_name, chains in lists.items():
        prefixes = [""] if module_name == args.top else [
            f"{name}." for name, (cell, _) in top.instances.items() if cell == module_name]
        for prefix in prefixes:
            for chain in chains:
                listed[(prefix + chain["first"], prefix + chain["last"])] = (module_name, chain)

    # Three readings of each chain must agree: the chain list that the flow
    # wrote when it stitched the chains, the netlist walked back from the scan
    # output to the scan input, and the shift simulation. The kit's scan flops
    # have QN only, so a chain of N registers inverts when N is odd.
    failures = 0
    matched = set()
    stitched = set()
    outputs = [bit for bit in top.bits("scan_out")]
    print(f"{'port':<13} {'listed':>7} {'netlist':>7} {'shifted':>7} {'inverts':>7} {'inverters':>9} {'latches':>7}  result")
    for port in sorted(outputs, key=lambda bit: int(bit[bit.index("[") + 1:-1])):
        index = int(port[port.index("[") + 1:-1])
        faults = []
        try:
            walk = walk_chain(modules, top, port)
        except CheckError as error:
            walk = None
            faults.append(str(error))

        chain = None
        if walk is not None:
            registers = walk["registers"]
            stitched.update(registers)
            if walk["start"] != f"scan_in[{index}]":
                faults.append(f"starts at {walk['start']}")
            # repair puts inverter pairs on long scan nets, which keep the
            # polarity that the chain list gives
            if walk["inverters"] % 2:
                faults.append(f"{walk['inverters']} inverters on the chain, an odd count that the chain list does not give")
            if registers:
                entry = listed.get((registers[0], registers[-1]))
                if entry is None:
                    faults.append(f"no listed chain runs from {registers[0]} to {registers[-1]}")
                else:
                    chain = entry[1]
                    matched.add((registers[0], registers[-1]))
                    if chain["registers"] != len(registers):
                        faults.append(f"netlist has {len(registers)} registers, the list {chain['registers']}")
                last = registers[-1]
                if fnmatch.fnmatchcase(last, args.first_stage):
                    faults.append(f"ends on a synchronizer's first stage, {last}")
            else:
                faults.append("no register")

        expected = chain["registers"] if chain else None
        shifted, inversion = None, None
        if streams is not None:
            if ("in", index) not in streams or ("out", index) not in streams:
                faults.append("not in the simulation trace")
            else:
                shifted, inversion = measure(streams[("in", index)], streams[("out", index)])
                if shifted is None:
                    faults.append("the stream never arrives intact at the output")
                elif expected is not None:
                    if shifted != expected:
                        faults.append(f"shifts {shifted} cycles, the list has {expected} registers")
                    if inversion != expected % 2:
                        faults.append(f"inversion {inversion}, {expected} QN registers give {expected % 2}")
        else:
            faults.append("no simulation trace")

        failures += bool(faults)
        print(f"{port:<13} {expected if expected is not None else '-':>7} "
              f"{len(walk['registers']) if walk else '-':>7} {shifted if shifted else '-':>7} "
              f"{inversion if inversion is not None else '-':>7} {walk['inverters'] if walk else '-':>9} "
              f"{walk['latches'] if walk else '-':>7}  {'FAIL' if faults else 'pass'}")
        for fault in faults:
            print(f"    {fault}")

    unmatched = sorted(set(listed) - matched)
    for first, last in unmatched:
        print(f"listed chain from {first} to {last} ends at no scan output")

    # every scan flop of the hierarchy must sit on some chain
    scan_flops = scan_flop_names(modules, top, "")
    unstitched = sorted(scan_flops - stitched)
    for name in unstitched[:20]:
        print(f"scan flop on no chain: {name}")

    total = len(outputs)
    print(f"Scan shift: {total - failures} of {total} chains pass, {len(unmatched)} listed chains not found, "
          f"{len(scan_flops) - len(unstitched)} of {len(scan_flops)} scan flops on a chain")
    return 1 if failures or unmatched or unstitched else 0


def scan_flop_names(modules, module, prefix):
    names = set()
    for name, (cell, _) in module.instances.items():
        if cell in modules:
            names |= scan_flop_names(modules, modules[cell], f"{prefix}{name}.")
        elif cell.startswith("SDF"):
            names.add(prefix + name)
    return names


if __name__ == "__main__":
    sys.exit(main())
