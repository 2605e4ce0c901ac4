#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
BUFFER_MASTERS = ("BUF", "INV", "CKINV", "HB")
EPSILON = 1e-6


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match or match.group(2).startswith("["):
                continue
            value = match.group(2).split("#")[0].strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            if value.startswith("$") and value[1:] in settings:
                value = settings[value[1:]]
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    sizes = {}
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return sizes, outputs


def def_statements(text, section):
    body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(
            r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(v) for v in match.groups())
            self.rows.append((x / self.scale, y / self.scale, (x + count * step) / self.scale))
        self.components = {}
        for statement in def_statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else None,
                "x": int(place.group(2)) / self.scale if place else None,
                "y": int(place.group(3)) / self.scale if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(v) / self.scale for v in halo.groups()] if halo else None,
            }
        self.pins = {}
        for statement in def_statements(text, "PINS"):
            name = statement.split()[1]
            if "+ USE POWER" in statement or "+ USE GROUND" in statement:
                layers = re.findall(r"\+ LAYER (\S+)", statement)
                self.pins[name] = {"supply": True, "layers": layers}
                continue
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            self.pins[name] = {
                "supply": False,
                "x": int(place.group(2)) / self.scale if place else None,
                "y": int(place.group(3)) / self.scale if place else None,
                "layers": [layer.group(1)] if layer else [],
            }
        self.special_layers = set(re.findall(r"\b(?:ROUTED|NEW) (M\d)\b",
                                             re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)))
        self.net_of = {}
        self.nets = {}
        for statement in def_statements(text, "NETS"):
            name = statement.split()[1]
            terminals = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
            self.nets[name] = terminals
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = name
        self.routed_layers = set(re.findall(r"\b(?:ROUTED|NEW) (M\d)\b", text.split("\nNETS ")[-1]))

    def side(self, pin):
        x, y = pin["x"], pin["y"]
        left, bottom, right, top = self.die
        distances = {"west": x - left, "south": y - bottom, "east": right - x, "north": top - y}
        return min(distances, key=distances.get)


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b):
    return (a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON
            and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON)


def macro_box(layout, sizes, name):
    component = layout.components[name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(layout, settings):
    margin = float(settings["core_margin"])
    return (layout.die[0] + margin, layout.die[1] + margin, layout.die[2] - margin, layout.die[3] - margin)


def used_area(layout, sizes, settings):
    # Standard cells and SRAMs; taps and fill are left out, as in the
    # sign-off's cell area.
    cells = 0.0
    srams = 0.0
    physical = [settings["tap_cell"]] + settings["fill_cells"].split()
    for component in layout.components.values():
        if component["master"] in physical:
            continue
        width, height = sizes[component["master"]]
        if component["master"].startswith("fake"):
            srams += width * height
        else:
            cells += width * height
    return cells, srams


def check_utilization(layout, sizes, settings, stage, faults):
    core = core_box(layout, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, srams = used_area(layout, sizes, settings)
    target = float(settings["utilization"])
    tolerance = float(settings["utilization_tolerance"])
    utilization = (cells + srams) / core_area
    if stage == "place":
        # The final layout's cells follow from the placed ones by the growth
        # that the flow measured between the two.
        growth = float(settings["placed_growth"])
        final = (cells * growth + srams) / core_area
        bar = ((target * core_area - srams) / growth + srams) / core_area
        print("utilization: placed %.2f%% of a %.2f x %.2f um core (bar %.2f%% for %.1f%% final at growth %.3f), final %.2f%% projected"
              % (100 * utilization, core[2] - core[0], core[3] - core[1], 100 * bar, 100 * target, growth, 100 * final))
        ceiling = float(settings["utilization_ceiling"])
        if utilization > ceiling:
            faults.append("placed utilization %.1f%% is over the ceiling %.1f%%" % (100 * utilization, 100 * ceiling))
    else:
        final = utilization
        print("utilization: final %.2f%% of a %.2f x %.2f um core (target %.1f%%)"
              % (100 * final, core[2] - core[0], core[3] - core[1], 100 * target))
    if abs(final - target) > tolerance:
        faults.append("final utilization %.2f%% is more than %.1f points from %.1f%%"
                      % (100 * final, 100 * tolerance, 100 * target))
    return core


def check_top(path, sizes, settings, faults):
    # The top's outline: its aspect, its partitions in one row along the
    # south edge and the channels between them.
    layout = Layout(path)
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    aspect = width / height
    target = float(settings["top_aspect"])
    print("top: die %.2f x %.2f um (%.0f um2), aspect %.2f (target %.2f)" % (width, height, width * height, aspect, target))
    if abs(aspect - target) > float(settings["top_aspect_tolerance"]):
        faults.append("top aspect %.2f is more than %s from %.2f" % (aspect, settings["top_aspect_tolerance"], target))
    partitions = sorted((c["x"], name) for name, c in layout.components.items() if c["master"] == settings["partition_master"])
    if len(partitions) != int(settings["partition_count"]):
        faults.append("the top holds %d partitions, not %s" % (len(partitions), settings["partition_count"]))
        return
    partition_width = sizes[settings["partition_master"]][0]
    channels = [right[0] - left[0] - partition_width for left, right in zip(partitions, partitions[1:])]
    rows = {layout.components[name]["y"] for _, name in partitions}
    if len(rows) != 1:
        faults.append("the partitions stand at %d heights" % len(rows))
    for channel in channels:
        if channel < float(settings["channel_min"]) - EPSILON or channel > float(settings["channel_max"]) + EPSILON:
            faults.append("a channel of %.2f um lies outside %s to %s um" % (channel, settings["channel_min"], settings["channel_max"]))
    if max(channels) - min(channels) > EPSILON:
        faults.append("channels differ: %s" % ", ".join("%.2f" % c for c in channels))
    print("top: %d partitions of %.2f um, channels %s um" % (len(partitions), partition_width, ", ".join("%.2f" % c for c in channels)))


def check_halos(layout, sizes, settings, faults):
    halo = float(settings["sram_halo"])
    masters = (settings["lane_fifo_master"], settings["buffer_master"])
    macros = [name for name, c in layout.components.items() if c["master"] in masters]
    keep_outs = []
    for name in macros:
        component = layout.components[name]
        if component["status"] != "FIXED":
            faults.append("macro %s is not fixed" % unescape(name))
        if not component["halo"] or any(abs(v - halo) > 1e-6 for v in component["halo"]):
            faults.append("macro %s has halo %s, not %.2f um on every side" % (unescape(name), component["halo"], halo))
            continue
        box = macro_box(layout, sizes, name)
        keep_outs.append((name, box, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    for name, box, keep_out in keep_outs:
        for other, other_box, _ in keep_outs:
            if other != name and overlaps(other_box, keep_out):
                faults.append("macro %s lies in the halo of %s" % (unescape(other), unescape(name)))
    for x0, y, x1 in layout.rows:
        row = (x0, y, x1, y + 0.27)
        for name, _, keep_out in keep_outs:
            if overlaps(row, keep_out):
                faults.append("row at y %.3f runs into the halo of %s" % (y, unescape(name)))
    for cell, component in layout.components.items():
        if cell in macros or component["x"] is None:
            continue
        width, height = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        for name, _, keep_out in keep_outs:
            if overlaps(box, keep_out):
                faults.append("cell %s lies in the halo of %s" % (unescape(cell), unescape(name)))
    print("halos: %d SRAMs with %.2f um on every side" % (len(keep_outs), halo))
    return macros


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns.split())


def check_pins(layout, outputs, settings, core, faults):
    lane_count = int(settings["lane_count"])
    lane_width = int(settings["lane_width"])
    expected = {}
    for name in layout.pins:
        if layout.pins[name]["supply"]:
            continue
        if name.startswith("rx_lane_"):
            expected[name] = ("south", settings["pin_layer_north_south"])
        elif matches(name, settings["north_pins"]) or matches(name, settings["clock_pins"]):
            expected[name] = ("north", settings["pin_layer_north_south"])
        elif matches(name, settings["west_pins"]):
            expected[name] = ("west", settings["pin_layer_east_west"])
        else:
            faults.append("pin %s has no side in the settings" % name)
    for name, (side, layer) in sorted(expected.items()):
        pin = layout.pins[name]
        if pin["x"] is None:
            faults.append("pin %s is not placed" % name)
            continue
        if layout.side(pin) != side:
            faults.append("pin %s is on the %s edge, not the %s" % (name, layout.side(pin), side))
        if pin["layers"] != [layer]:
            faults.append("pin %s is on %s, not %s" % (name, pin["layers"], layer))

    # lanes in order from west to east
    spans = []
    for lane in range(lane_count):
        names = ["rx_lane_clk[%d]" % lane, "rx_lane_rst_n[%d]" % lane]
        names += ["rx_lane_data[%d]" % (lane * lane_width + bit) for bit in range(lane_width)]
        xs = [layout.pins[n]["x"] for n in names if n in layout.pins and layout.pins[n]["x"] is not None]
        if len(xs) != len(names):
            faults.append("lane %d has %d of its %d pins" % (lane, len(xs), len(names)))
            continue
        spans.append((lane, min(xs), max(xs)))
    for (lane, _, high), (next_lane, low, _) in zip(spans, spans[1:]):
        if high >= low:
            faults.append("lane %d pins reach past lane %d" % (lane, next_lane))

    # the root gate under core_clk, behind the clock mux
    root = settings["root_clock_port"]
    gates = sorted(first_clock_gates(layout, outputs, layout.net_of.get(("PIN", root)), 6))
    if len(gates) != 1:
        faults.append("%s drives %d clock gates, not one" % (root, len(gates)))
    else:
        gate = layout.components[gates[0]]
        pin = layout.pins[root]
        if abs(gate["x"] - pin["x"]) > 5.0 or core[3] - gate["y"] > 2.0:
            faults.append("root gate %s at %.2f, %.2f is not under the %s pin at %.2f"
                          % (unescape(gates[0]), gate["x"], gate["y"], root, pin["x"]))
    print("pins: %d signal pins on their edges and layers, %d lanes in order" % (len(expected), len(spans)))


def first_clock_gates(layout, outputs, net, depth):
    gates = set()
    if net is None or depth == 0:
        return gates
    for inst, pin in layout.nets.get(net, []):
        master = layout.components.get(inst, {}).get("master", "")
        if master.startswith("ICG") and pin == "CLK":
            gates.add(inst)
        elif inst != "PIN" and pin not in outputs.get(master, ()) and not master.startswith(("SDF", "DFF", "fake")):
            for output in outputs.get(master, ()):
                gates |= first_clock_gates(layout, outputs, layout.net_of.get((inst, output)), depth - 1)
    return gates


def check_orientation(layout, sizes, settings, macros, core, faults):
    halo = float(settings["sram_halo"])
    # fakeram pins lie on the master's west edge: N keeps them west, FN turns them east
    for name in macros:
        component = layout.components[name]
        box = macro_box(layout, sizes, name)
        pins_west = component["orient"] == "N"
        if component["orient"] not in ("N", "FN"):
            faults.append("macro %s has orientation %s" % (unescape(name), component["orient"]))
            continue
        edge = box[0] if pins_west else box[2]
        facing = (edge - halo - 2 * (box[2] - box[0]), box[1], edge, box[3]) if pins_west else \
                 (edge, box[1], edge + halo + 2 * (box[2] - box[0]), box[3])
        if (pins_west and edge - core[0] < halo) or (not pins_west and core[2] - edge < halo):
            faults.append("macro %s faces its pins into the core edge" % unescape(name))
        for other in macros:
            if other != name and overlaps(macro_box(layout, sizes, other), facing):
                faults.append("macro %s faces its pins into %s" % (unescape(name), unescape(other)))
        if matches(unescape(name), settings["codeword_buffers"]) and (component["orient"] != "FN" or abs(box[0] - core[0]) > 1e-3):
            faults.append("codeword buffer %s is not on the west edge with its pins east" % unescape(name))
        if matches(unescape(name), settings["bypass_buffers"]) and (component["orient"] != "N" or abs(box[2] - core[2]) > 1e-3):
            faults.append("bypass buffer %s is not on the east edge with its pins west" % unescape(name))
        if component["master"] == settings["lane_fifo_master"] and abs(box[1] - core[1]) > 1e-3:
            faults.append("lane FIFO %s is not flush with the south edge" % unescape(name))
    print("orientation: %d SRAMs face their pins into the logic" % len(macros))


def trace_chain(layout, start, stop, faults):
    # Follows the scan path from a net through buffers, inverters and lock-up
    # latches to each next SI pin, until the scan output's net.
    registers = []
    lockups = 0
    net = start
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if any(inst == "PIN" and pin == stop for inst, pin in layout.nets.get(net, [])):
            return registers, lockups
        step = None
        for inst, pin in layout.nets.get(net, []):
            master = layout.components.get(inst, {}).get("master", "")
            if pin == "SI" and master.startswith("SDF"):
                registers.append(inst)
                step = layout.net_of.get((inst, "QN"))
                break
            if pin == "D" and master.startswith("DLL") and inst.startswith("scan_lockup"):
                lockups += 1
                step = layout.net_of.get((inst, "Q"))
                break
        if step is None:
            for inst, pin in layout.nets.get(net, []):
                master = layout.components.get(inst, {}).get("master", "")
                if pin == "A" and master.startswith(BUFFER_MASTERS):
                    step = layout.net_of.get((inst, "Y"))
                    if step and trace_reaches(layout, step, stop):
                        break
                    step = None
        net = step
    faults.append("a chain ends before %s after %d registers" % (stop, len(registers)))
    return registers, lockups


def trace_reaches(layout, net, stop):
    for inst, pin in layout.nets.get(net, []):
        master = layout.components.get(inst, {}).get("master", "")
        if (inst == "PIN" and pin == stop) or pin == "SI" or (pin == "D" and inst.startswith("scan_lockup")):
            return True
        if pin == "A" and master.startswith(BUFFER_MASTERS):
            following = layout.net_of.get((inst, "Y"))
            if following and following != net and trace_reaches(layout, following, stop):
                return True
    return False


def check_scan(layout, settings, faults):
    chains = int(settings["scan_chains"])
    flops = {name for name, c in layout.components.items() if c["master"].startswith("SDF")}
    plain = [name for name, c in layout.components.items() if c["master"].startswith("DFF")]
    if plain:
        faults.append("%d flops are not scan flops, such as %s" % (len(plain), unescape(plain[0])))
    on_chains = []
    lengths = []
    for chain in range(chains):
        start = layout.net_of.get(("PIN", "scan_in[%d]" % chain))
        if start is None:
            faults.append("scan_in[%d] is not connected" % chain)
            continue
        registers, lockups = trace_chain(layout, start, "scan_out[%d]" % chain, faults)
        print("scan chain %d: %d registers, %d lock-up latches" % (chain, len(registers), lockups))
        on_chains += registers
        lengths.append(len(registers))
    if len(on_chains) != len(set(on_chains)):
        faults.append("a register stands twice on the chains")
    missing = flops - set(on_chains)
    if missing:
        faults.append("%d scan flops are on no chain, such as %s" % (len(missing), unescape(sorted(missing)[0])))
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append("chain lengths %s differ by more than one register" % lengths)
    print("scan: %d chains, %d of %d scan flops stitched" % (len(lengths), len(on_chains), len(flops)))


def check_scan_enable(layout, settings, faults):
    # scan_en reaches every scan flop through a tree of buffers, none of
    # whose nets carries more than the set fanout.
    limit = int(settings["scan_enable_fanout"])
    flops = sum(1 for c in layout.components.values() if c["master"].startswith("SDF"))
    reached = 0
    widest = 0
    depth = 0
    level = [layout.net_of.get(("PIN", settings["scan_enable_port"]))]
    while level and level[0] is not None:
        following = []
        for net in level:
            terminals = layout.nets.get(net, [])
            widest = max(widest, len(terminals) - 1)
            for inst, pin in terminals:
                master = layout.components.get(inst, {}).get("master", "")
                if pin == "SE" and master.startswith("SDF"):
                    reached += 1
                elif pin == "A" and master.startswith(BUFFER_MASTERS):
                    following.append(layout.net_of.get((inst, "Y")))
        level = [net for net in following if net is not None]
        depth += 1
    print("scan enable: %d of %d scan flops through %d levels, widest net %d" % (reached, flops, depth, widest))
    if reached != flops:
        faults.append("scan_en reaches %d of %d scan flops" % (reached, flops))
    if widest > limit:
        faults.append("a scan_en net has fanout %d, over %d" % (widest, limit))


def check_layers(layout, settings, faults):
    low, high = settings["routing_layers"].split("-")
    top = settings["top_layer"]
    if LAYER_ORDER.index(high) > LAYER_ORDER.index(top):
        faults.append("routing layers %s reach above %s" % (settings["routing_layers"], top))
    used = set(layout.special_layers) | layout.routed_layers
    for pin in layout.pins.values():
        used.update(pin["layers"])
    above = sorted(layer for layer in used if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top))
    if above:
        faults.append("the layout uses %s above %s" % (above, top))
    print("layers: signals %s, grid and pins on %s, top %s" % (settings["routing_layers"], sorted(used), top))


# A copy of place.def with rx_lane_data[5] moved to the north edge and one
# SRAM's HALO dropped fails here on both, and a copy with one SI connection
# cut fails on the broken chain and the flops behind the cut. A top
# floorplan built from a square partition fails on its aspect.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=("place", "final"), default="place")
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--top-settings", nargs="+")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, outputs = read_lef(args.lef)
    layout = Layout(args.def_file)
    faults = []
    core = check_utilization(layout, sizes, settings, args.stage, faults)
    macros = check_halos(layout, sizes, settings, faults)
    check_orientation(layout, sizes, settings, macros, core, faults)
    check_pins(layout, outputs, settings, core, faults)
    check_scan(layout, settings, faults)
    check_scan_enable(layout, settings, faults)
    check_layers(layout, settings, faults)
    if args.top_def:
        check_top(args.top_def, sizes, read_settings(args.top_settings), faults)
    for fault in faults:
        print("FAIL: %s" % fault)
    if faults:
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
