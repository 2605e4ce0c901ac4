#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

VIEWS_SCRIPT = "flow/readback_views.tcl"
TIMING_SCRIPT = "flow/readback_timing.tcl"

# OpenSTA's warnings that a constraint named nothing or was dropped
CONSTRAINT_CODES = {"0349", "0351", "0354", "0355", "0361", "0363", "0366", "0471"}
MESSAGE = re.compile(r"^\[(WARNING|ERROR|CRITICAL) ([A-Z]+)-(\d+)\]\s*(.*)$")


def kit_warning(code, text, kit):
    # The kit's SIMPLE libraries give a few cells a timing group on an output
    # pin, which the reader skips with this warning at every read.
    return code == "STA-1212" and text.startswith(kit) and text.endswith("timing group from output port.")


def judge_log(log, returncode, kit):
    """Every error, and every warning but the kit's own, is a fault."""
    faults = []
    if returncode != 0:
        faults.append(f"session ended with exit code {returncode}")
    for line in log.splitlines():
        match = MESSAGE.match(line)
        if match:
            severity, tool, number, text = match.groups()
            code = f"{tool}-{number}"
            if severity == "WARNING" and kit_warning(code, text, kit):
                continue
            if tool == "STA" and number in CONSTRAINT_CODES:
                faults.append(f"a constraint names nothing: {line}")
            else:
                faults.append(line)
        elif line.startswith("Error") or line.startswith("Warning"):
            faults.append(line)
    return faults


def run_session(openroad, threads, script, env, log_path):
    command = [openroad, "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    result = subprocess.run(command, env={**os.environ, **env}, capture_output=True, text=True)
    log = result.stdout + result.stderr
    log_path.write_text(log)
    return result.returncode, log


def netlist_ports(path, design):
    """Bit names and directions of the module's ports, from the netlist's declarations."""
    ports = {}
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {design} "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = declaration.match(line)
            if not match:
                if ports and re.match(r"^\s*(wire|[A-Za-z]\w*\s+\\?\S+\s*\()", line):
                    break
                continue
            direction, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                ports[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def check_gds(path, design, size):
    faults = []
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        return [f"{path.name}: top cells {tops}, expected [{design}]"], (0.0, 0.0, 0.0, 0.0)
    box = layout.top_cell().dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    expected = (0.0, 0.0, size[0], size[1])
    if any(abs(a - b) > 0.0005 for a, b in zip(outline, expected)):
        faults.append(f"{path.name}: outline {outline} um, the LEF gives {expected}")
    return faults, outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with one folder of views a level")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--holds", nargs="*", default=[], help="LEVEL=BLOCK: a level that holds another's instances")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="*", default=[], help="LEVEL:MODE:CORNER=FILE in place of a level's own SDC")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # The kit's views come from the environment that make exports.
    needed = ["PLATFORM_DIR", "TECH_LEF", "CELL_LEFS", "SRAM_LEFS", "SRAM_LIBS",
              "SLOW_CELL_LIBS", "TYPICAL_CELL_LIBS", "FAST_CELL_LIBS"]
    unset = [name for name in needed if not os.environ.get(name)]
    if unset:
        print(f"error: {' '.join(unset)} not set; run through make handoff-check", file=sys.stderr)
        return 1
    kit = os.environ["PLATFORM_DIR"]
    cell_libs = {"slow": os.environ["SLOW_CELL_LIBS"], "typical": os.environ["TYPICAL_CELL_LIBS"],
                 "fast": os.environ["FAST_CELL_LIBS"]}
    holds = dict(item.split("=", 1) for item in args.holds)
    overrides = dict(item.split("=", 1) for item in args.sdc)
    faults = {}

    # FILES
    for level in args.levels:
        folder = views / level
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
        names += [f"{level}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
        names += [f"{level}_{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners]
        missing = [name for name in names if not (folder / name).is_file()]
        if missing:
            faults.setdefault(f"{level} files", []).append(f"missing: {' '.join(missing)}")
    if faults:
        report(faults, [])
        return 1

    # LEF AND LIBERTY
    # One session a corner reads both levels' abstracts and models, as the
    # chip would, and prints their pins.
    lefs = " ".join(str(views / level / f"{level}.lef") for level in args.levels)
    jobs = []
    for corner in args.corners:
        libs = " ".join(str(views / level / f"{level}_{corner}.lib") for level in args.levels)
        env = {"READBACK_LEFS": lefs, "READBACK_LIBS": libs, "READBACK_CELL_LIBS": cell_libs[corner],
               "READBACK_DESIGNS": " ".join(args.levels)}
        jobs.append((f"views {corner}", VIEWS_SCRIPT, env, out / f"views_{corner}.log"))

    # NETLIST, SPEF AND SDC
    # Each level, mode and corner in a session of its own; a level that holds
    # another reads that one's abstract and model.
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                inner = holds.get(level)
                key = f"{level}:{mode}:{corner}"
                env = {
                    "READBACK_LEFS": str(views / inner / f"{inner}.lef") if inner else "",
                    "READBACK_LIBS": str(views / inner / f"{inner}_{corner}.lib") if inner else "",
                    "READBACK_CELL_LIBS": cell_libs[corner],
                    "READBACK_NETLIST": str(views / level / f"{level}.v"),
                    "READBACK_DESIGN": level,
                    "READBACK_SPEF": str(views / level / f"{level}_{corner}.spef"),
                    "READBACK_SDC": overrides.get(key, str(views / level / f"{level}_{mode}_{corner}.sdc")),
                }
                jobs.append((f"{level} {mode} {corner}", TIMING_SCRIPT, env, out / f"{level}_{mode}_{corner}.log"))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_session(args.openroad, args.threads, *job[1:]), jobs))

    rows = []
    pins = {}
    sizes = {}
    for (name, script, env, log_path), (returncode, log) in zip(jobs, results):
        found = judge_log(log, returncode, kit)
        if script == VIEWS_SCRIPT:
            for line in log.splitlines():
                if line.startswith("Readback pin: "):
                    design, view, pin, direction = line.split()[2:6]
                    pins.setdefault((design, view, name), {})[pin] = direction
                elif line.startswith("Readback size: "):
                    design, width, height = line.split()[2:5]
                    sizes[design] = (float(width), float(height))
            rows.append((name, "read", f"{len(found)} faults"))
        else:
            parasitics = re.search(r"^Readback parasitics: (\d+) unannotated drivers, (\d+) of them with loads", log, re.M)
            slack = re.search(r"^Readback slack: setup (\S+) hold (\S+)", log, re.M)
            clocks = re.search(r"^Readback clocks: (\d+)", log, re.M)
            if not (parasitics and slack and clocks):
                found.append("the session printed no result")
            else:
                if int(parasitics.group(2)):
                    found.append(f"{parasitics.group(2)} drivers with loads have no parasitics (see {log_path})")
                if int(clocks.group(1)) == 0:
                    found.append("the constraints define no clock")
                rows.append((name, f"{clocks.group(1)} clocks, {parasitics.group(1)} drivers without parasitics, none loaded",
                             f"setup {slack.group(1)} ps, hold {slack.group(2)} ps"))
        if found:
            faults.setdefault(name, []).extend(found)

    # PINS
    # The abstract, the model at every corner and the netlist must give the
    # same pins with the same directions.
    for level in args.levels:
        ports = netlist_ports(views / level / f"{level}.v", level)
        if not ports:
            faults.setdefault(f"{level} pins", []).append("no ports found in the netlist")
        for (design, view, session), found in pins.items():
            if design != level:
                continue
            # a Liberty bus is listed beside its bits, which are checked one by one
            buses = {re.sub(r"\[\d+\]$", "", pin) for pin in ports if pin.endswith("]")}
            missing = sorted(set(ports) - set(found))
            extra = sorted(set(found) - set(ports) - (buses if view == "lib" else set()))
            turned = sorted(pin for pin in set(ports) & set(found) if ports[pin] != found[pin])
            for label, names in (("missing", missing), ("not in the netlist", extra), ("direction differs", turned)):
                if names:
                    faults.setdefault(f"{level} pins", []).append(
                        f"{view} ({session}): {len(names)} {label}: {' '.join(names[:8])}")
        rows.append((f"{level} pins", "netlist against LEF and Liberty", f"{len(ports)} ports"))

    # GDS
    for level in args.levels:
        if level not in sizes:
            faults.setdefault(f"{level} gds", []).append("the LEF gave no size")
            continue
        found, outline = check_gds(views / level / f"{level}.gds", level, sizes[level])
        rows.append((f"{level} gds", f"outline {outline[2]:.3f} x {outline[3]:.3f} um", f"LEF {sizes[level][0]:.3f} x {sizes[level][1]:.3f} um"))
        if found:
            faults.setdefault(f"{level} gds", []).extend(found)

    report(faults, rows)
    return 1 if faults else 0


def report(faults, rows):
    for row in rows:
        print("  ".join(f"{cell:<44}" if i == 0 else cell for i, cell in enumerate(row)))
    for name, found in faults.items():
        for fault in found[:20]:
            print(f"FAIL {name}: {fault}")
        if len(found) > 20:
            print(f"FAIL {name}: {len(found) - 20} more")
    print("Hand-off read-back: " + ("FAIL" if faults else "pass"))


if __name__ == "__main__":
    sys.exit(main())
