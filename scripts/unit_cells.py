#!/usr/bin/env python3
import argparse
import collections
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def unit_of(name, depth):
    parts = name.lstrip("\\").split(".")[:-1]
    return ".".join(parts[:depth]) if parts else "(top level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    for line in open(args.netlist):
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name = match.groups()
        unit = unit_of(name, args.depth)
        if master.startswith("fake") or master not in sizes:
            macros[unit] += 1
            continue
        cells[unit] += 1
        area[unit] += sizes.get(master, 0.0)
        if master.startswith(("DFF", "SDF")):
            registers[unit] += 1

    units = sorted(set(cells) | set(macros))
    width = max(len(u) for u in units + ["unit"])
    print("%-*s %8s %10s %10s %6s" % (width, "unit", "cells", "registers", "area um2", "blocks"))
    for unit in units:
        print("%-*s %8d %10d %10.1f %6d" % (width, unit, cells[unit], registers[unit], area[unit], macros[unit]))
    print("%-*s %8d %10d %10.1f %6d" % (width, "total", sum(cells.values()), sum(registers.values()),
                                       sum(area.values()), sum(macros.values())))


if __name__ == "__main__":
    main()
