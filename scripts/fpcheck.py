#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# FLOORPLAN AND SCAN TARGETS
UTILIZATION = 0.55                # starting utilization
UTILIZATION_TOLERANCE = 0.004     # one step of the outline in whole rows and sites
SIDE_GAP = 50.0                   # um between memories side by side
TRACKS_PER_UM = 1 / 0.68 + 0.55 / 0.34   # horizontal met3 and free met1 tracks
CAPTURE_ROWS = 3                  # rows of read capture registers in a channel
ROW_HEIGHT = 2.72
TAP_ROW = 14.0                    # narrowest row that gets a tap
SRAM_GRID = (6.9, 0.8)            # top edge 0.8 um above a multiple of 6.9 um
GRID_TOLERANCE = 0.05
MANUFACTURING_GRID = 0.005
CLOCK_MIDDLE = 0.1                # core_clk and core_rst_n within 10% of the width from the middle
CORE_CHAINS = 8
FABRIC_CHAINS = 1
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
CAL_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
PIN_SIDES = [
    (re.compile(r"^(hit|trk)_"), "west"),
    (re.compile(r"^cand_"), "east"),
    (re.compile(r"^(ahb_|fab_|scan_|test_mode$|core_clk$|core_rst_n$)"), "south"),
]
ROTATIONS = {"W", "E", "FW", "FE"}
ORIENTATION_NAME = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            boxes = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2))
                if rect:
                    boxes[pin.group(1)] = tuple(float(value) for value in rect.groups())
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
                "boxes": boxes,
            }
    return masters


# DEF
def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    text = Path(path).read_text(errors="replace")
    design = {}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise SystemExit(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))
    design["rows"] = rows
    parts = sections(text)

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", parts["COMPONENTS"], re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components[name] = (master, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        else:
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", parts["PINS"], re.M | re.S):
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            "direction": direction.group(1) if direction else "INPUT",
        }
    design["pins"] = pins

    nets = {}
    wiring_layers = defaultdict(int)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", parts["NETS"], re.M | re.S):
        name, body = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0])
        nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            wiring_layers[layer] += 1
    design["nets"] = nets
    design["wiring_layers"] = wiring_layers

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT([^;]*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", parts["BLOCKAGES"]):
        soft = "SOFT" in match.group(1)
        box = tuple(int(value) / scale for value in match.groups()[1:])
        blockages.append((soft, box))
    design["blockages"] = blockages
    return design


# GEOMETRY
def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def outline(master, x, y, orientation):
    if orientation in ROTATIONS:
        return (x, y, x + master["height"], y + master["width"])
    return (x, y, x + master["width"], y + master["height"])


# FLOW SETTINGS
def flow_settings(folder):
    settings = {"halo": None, "signal_layers": []}
    for script in sorted(Path(folder).glob("*.tcl")):
        text = script.read_text()
        halo = re.search(r"^\s*set\s+halo\s+([\d.]+)", text, re.M)
        if halo and script.name == "floorplan.tcl":
            settings["halo"] = float(halo.group(1))
        for line in re.findall(r"^\s*(?:set_routing_layers|place_pins?)\b.*$", text, re.M):
            for layers in re.findall(r"-(?:signal|clock|hor_layers|ver_layers|layer)\s+(\S+)", line):
                settings["signal_layers"].append((script.name, layers))
    return settings


def layer_range(text):
    names = text.split("-")
    number = {"li1": 0, "met1": 1, "met2": 2, "met3": 3, "met4": 4, "met5": 5}
    if any(name not in number for name in names):
        return None
    return max(number[name] for name in names)


# SCAN CHAINS
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                master = masters.get(design["components"].get(component, ("?",))[0], {"pins": {}})
                if master["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))
        self.clock_cache = {}

    def master_of(self, component):
        return self.design["components"][component][0]

    def is_scan_flop(self, component):
        return "SCD" in self.masters.get(self.master_of(component), {"pins": {}})["pins"]

    def clock_port(self, net, depth=0):
        if net in self.clock_cache:
            return self.clock_cache[net]
        port = ""
        driver = self.driver.get(net)
        if driver and depth < 64:
            component, pin = driver
            if component == "PIN":
                port = pin
            else:
                master = self.master_of(component)
                upstream = "CLK" if "dlclkp" in master else "A" if re.search(r"__(clk)?(buf|inv|dlybuf)", master) else None
                if upstream and (component, upstream) in self.net_of:
                    port = self.clock_port(self.net_of[(component, upstream)], depth + 1)
        self.clock_cache[net] = port
        return port

    def domain(self, component):
        net = self.net_of.get((component, "CLK"))
        return self.clock_port(net) if net else ""

    def first_stage(self, component):
        data = self.net_of.get((component, "D"))
        driver = self.driver.get(data) if data else None
        if not driver or driver[0] == "PIN":
            return False
        source = driver[0]
        if self.is_scan_flop(source) and self.domain(source) != self.domain(component):
            return True
        if "conb" in self.master_of(source):
            for pin in ("RESET_B", "SET_B"):
                reset = self.net_of.get((component, pin))
                if reset and self.driver.get(reset, ("",))[0] == "PIN":
                    return True
        return False

    def through_buffers(self, net):
        # Scan data may pass repair buffers and inverter pairs between two
        # flip-flops.
        pending, reached, seen = [net], [], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads[current]:
                master = self.master_of(component) if component != "PIN" else ""
                if re.search(r"__(clk)?(buf|inv|bufinv|dlygate|dlymetal|dlybuf)\w*_\d+$", master):
                    outputs = [p for p, d in self.masters[master]["pins"].items() if d == "OUTPUT"]
                    output = self.net_of.get((component, outputs[0])) if outputs else None
                    if output:
                        pending.append(output)
                else:
                    reached.append((component, pin))
        return reached

    def chain(self, index):
        start = self.net_of.get(("PIN", f"scan_in[{index}]"))
        if not start:
            return None, "scan_in has no net"
        flops, net, visited = [], start, set()
        while True:
            scan_loads = [(c, p) for c, p in self.through_buffers(net) if p == "SCD" or c == "PIN"]
            flop_loads = [c for c, p in scan_loads if p == "SCD"]
            port_loads = [p for c, p in scan_loads if c == "PIN"]
            if len(flop_loads) > 1:
                return flops, f"branches into {len(flop_loads)} scan inputs"
            if flop_loads:
                flop = flop_loads[0]
                if flop in visited:
                    return flops, "loops"
                visited.add(flop)
                flops.append(flop)
                net = self.net_of.get((flop, "Q"))
                if not net:
                    return flops, f"{flop} has no Q net"
                continue
            if f"scan_out[{index}]" in port_loads:
                return flops, None
            return flops, "does not reach its scan_out"


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and memories, repeated")
    parser.add_argument("--flow", type=Path, default=Path("flow"), help="folder of the layout scripts")
    parser.add_argument("--pending", type=Path, help="signoff/pending; rows keyed fpcheck_CHECK list misses still open")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = flow_settings(args.flow)
    misses = []
    pending = []
    open_keys = set()
    if args.pending is not None:
        for line in args.pending.read_text().splitlines():
            words = line.split()
            if words and words[0].startswith("fpcheck_"):
                open_keys.add(words[0][len("fpcheck_"):])

    def miss(text, key=None):
        if key in open_keys:
            pending.append(text)
            print(f"PENDING {text}")
            return
        misses.append(text)
        print(f"MISS {text}")

    if settings["halo"] is None:
        raise SystemExit(f"{args.flow}/floorplan.tcl: no halo setting found")
    halo = settings["halo"]
    if not design["rows"]:
        raise SystemExit(f"{args.def_file}: no rows")

    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 2.72)
    die = design["die"]
    unknown = {m for m, *_ in design["components"].values() if m not in masters}
    if unknown:
        raise SystemExit(f"no LEF for {sorted(unknown)[:5]}")

    # MACROS
    macros = {}
    cell_area = 0.0
    cells = []
    for name, (master_name, x, y, orientation) in design["components"].items():
        master = masters[master_name]
        if x is None:
            miss(f"placement: {name} is not placed")
            continue
        if master["class"] == "BLOCK":
            macros[name] = (master_name, outline(master, x, y, orientation), orientation)
        else:
            cell_area += master["width"] * master["height"]
            cells.append(outline(master, x, y, orientation))
    if len(macros) != 12:
        miss(f"macros: 12 expected, {len(macros)} found")

    # A channel needs a horizontal track for each connected pin on the
    # memory edges that face it, and rows for capture registers where a read
    # port faces it.
    connected = {(c, p) for net in design["nets"].values() if len(net) > 1 for c, p in net}

    def facing_pins(name, side):
        master_name, box, orientation = macros[name]
        master = masters[master_name]
        bottom_south = orientation in ("N", "FN")
        pins, outputs = 0, 0
        for pin, rect in master["boxes"].items():
            on_bottom = rect[1] < 1e-3
            on_top = abs(rect[3] - master["height"]) < 1e-3
            if not (on_bottom or on_top) or (name, pin) not in connected:
                continue
            if (side == "south") == (on_bottom == bottom_south):
                pins += 1
                outputs += master["pins"].get(pin) == "OUTPUT"
        return pins, outputs

    def channel_need(edges, floor):
        pins, outputs = (sum(values) for values in zip(*(facing_pins(name, side) for name, side in edges)))
        return max(pins / TRACKS_PER_UM, floor) + (CAPTURE_ROWS * ROW_HEIGHT if outputs else 0.0)

    for name, (master_name, box, orientation) in sorted(macros.items()):
        label = f"macro {name}"
        if orientation in ROTATIONS:
            miss(f"{label}: rotated ({ORIENTATION_NAME[orientation]})")
        if master_name == CAL_MASTER:
            north = (box[1] + box[3]) / 2 > (die[1] + die[3]) / 2
            wanted = "N" if north else "FS"
            if orientation != wanted:
                miss(f"{label}: {ORIENTATION_NAME.get(orientation, orientation)}, the {'north' if north else 'south'} row is {ORIENTATION_NAME[wanted]}")
        for value in box[:2]:
            if abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) > 1e-6:
                miss(f"{label}: corner {box[0]:.4f} {box[1]:.4f} off the manufacturing grid")
                break
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            miss(f"{label}: outside the core")
        top_offset = (box[3] - SRAM_GRID[1]) % SRAM_GRID[0]
        flush_top = abs(box[3] - core[3]) < 1e-3
        if not flush_top and min(top_offset, SRAM_GRID[0] - top_offset) > GRID_TOLERANCE:
            miss(f"{label}: top edge {box[3]:.3f} is {top_offset:.3f} um above a multiple of {SRAM_GRID[0]}, not {SRAM_GRID[1]}")
        for side, gap in (("west", box[0] - core[0]), ("east", core[2] - box[2])):
            if 1e-3 < gap < halo + TAP_ROW - 1e-3:
                miss(f"{label}: {gap:.2f} um to the {side} core edge, neither flush nor {halo + TAP_ROW:.0f}")
        for side, gap in (("south", box[1] - core[1]), ("north", core[3] - box[3])):
            need = channel_need([(name, side)], halo + TAP_ROW)
            if 1e-3 < gap < need - 1e-3:
                miss(f"{label}: {gap:.2f} um to the {side} core edge, neither flush nor the {need:.1f} um its pins need")
        print(f"macro {name:40} {master_name:36} {ORIENTATION_NAME.get(orientation, orientation):5} "
              f"x {box[0]:9.3f} .. {box[2]:9.3f}  y {box[1]:9.3f} .. {box[3]:9.3f}")

    names = sorted(macros)
    for first in range(len(names)):
        for second in range(len(names)):
            a, b = macros[names[first]][1], macros[names[second]][1]
            if first == second:
                continue
            if min(a[2], b[2]) > max(a[0], b[0]) and a[3] <= b[1] < a[3] + 2 * SIDE_GAP:
                gap = b[1] - a[3]
                need = channel_need([(names[first], "north"), (names[second], "south")], 2 * halo)
                if gap < need - 1e-3:
                    miss(f"macros {names[first]} and {names[second]}: {gap:.2f} um apart, under the {need:.1f} um their pins need")
            elif min(a[3], b[3]) > max(a[1], b[1]) and a[2] <= b[0] < a[2] + SIDE_GAP - 1e-3:
                miss(f"macros {names[first]} and {names[second]}: {b[0] - a[2]:.2f} um apart side by side, under {SIDE_GAP:.0f}")

    # KEEP-OUTS
    keepouts = [clip(grow(box, halo), core) for _, box, _ in macros.values()]
    blocked = sum((k[2] - k[0]) * (k[3] - k[1]) for k in keepouts)
    for first in range(len(keepouts)):
        for second in range(first + 1, len(keepouts)):
            blocked -= overlap(keepouts[first], keepouts[second])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - blocked
    intruders = 0
    for cell in cells:
        for keepout in keepouts:
            if overlap(cell, keepout) > 1e-6:
                intruders += 1
                break
    if intruders:
        miss(f"keep-outs: {intruders} cells inside the {halo:.1f} um halos of the memories")
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    channels = 0
    for first in range(len(names)):
        for second in range(len(names)):
            a, b = macros[names[first]][1], macros[names[second]][1]
            stacked = min(a[2], b[2]) - max(a[0], b[0]) > 0 and 0 < b[1] - a[3] <= 2 * SIDE_GAP
            beside = min(a[3], b[3]) - max(a[1], b[1]) > 0 and 0 < b[0] - a[2] <= 2 * SIDE_GAP
            if not (stacked or beside):
                continue
            channels += 1
            channel = (a[0], a[3], a[2], b[1]) if stacked else (a[2], a[1], b[0], a[3])
            mouths = [box for box in soft if overlap(box, channel) > 0]
            if len(mouths) < 2:
                miss(f"keep-outs: channel between {names[first]} and {names[second]} has {len(mouths)} soft blockages at its mouths, not 2")
    print(f"keep-outs: {halo:.1f} um halos, {len(soft)} soft blockages over {channels} channels between memories")

    # UTILIZATION
    utilization = cell_area / free_area
    row_area = sum((r[2] - r[0]) * 2.72 * r[3] for r in design["rows"])
    print(f"utilization: {utilization:.1%} ({cell_area:.0f} um2 of cells over {free_area:.0f} um2, "
          f"the core of {core_area:.0f} um2 less memories and halos; rows hold {row_area:.0f} um2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE + 1e-9:
        miss(f"utilization: {utilization:.2%}, target {UTILIZATION:.1%} within {UTILIZATION_TOLERANCE:.1%}", "utilization")

    # PINS
    width, height = die[2] - die[0], die[3] - die[1]
    for name, pin in sorted(design["pins"].items()):
        if pin["location"] is None:
            miss(f"pin {name}: not placed")
            continue
        x, y = pin["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        for pattern, wanted in PIN_SIDES:
            if pattern.search(name):
                if side != wanted:
                    miss(f"pin {name}: on the {side} edge, not {wanted}")
                break
        else:
            miss(f"pin {name}: no side is planned for it")
        if name in ("core_clk", "core_rst_n") and abs(x - (die[0] + width / 2)) > CLOCK_MIDDLE * width:
            miss(f"pin {name}: {x:.1f} um along the south edge, not within {CLOCK_MIDDLE:.0%} of the middle")
        if pin["layer"] not in SIGNAL_LAYERS:
            miss(f"pin {name}: on {pin['layer']}, above met4")
    print(f"pins: {len(design['pins'])} signal pins checked against their edges")

    # ROUTING LAYERS
    for layer, count in sorted(design["wiring_layers"].items()):
        if layer not in SIGNAL_LAYERS:
            miss(f"routing: {count} signal wire segments on {layer}")
    for script, layers in settings["signal_layers"]:
        for part in layers.replace(",", " ").split():
            top = layer_range(part)
            if top is None or top > 4:
                miss(f"routing: {script} allows signal layers {layers}")
    if not any(script for script, _ in settings["signal_layers"]):
        miss("routing: no signal layer setting found in the layout scripts")
    print(f"routing: signal layer settings {sorted(set(l for _, l in settings['signal_layers']))}, "
          f"wires on {sorted(design['wiring_layers']) or 'no layer yet'}")

    # SCAN CHAINS
    netlist = Netlist(design, masters)
    scan_flops = {c for c in design["components"] if netlist.is_scan_flop(c)}
    stitched = set()
    lengths = {}
    for index in range(CORE_CHAINS + FABRIC_CHAINS):
        clock = "core_clk" if index < CORE_CHAINS else "fab_clk"
        flops, fault = netlist.chain(index)
        if flops is None:
            miss(f"scan chain {index}: {fault}")
            continue
        if fault:
            miss(f"scan chain {index}: {fault} after {len(flops)} flip-flops")
        lengths[index] = len(flops)
        stitched.update(flops)
        wrong = [f for f in flops if netlist.domain(f) != clock]
        if wrong:
            miss(f"scan chain {index}: {len(wrong)} flip-flops not on {clock}, such as {wrong[0]}")
        if flops and netlist.first_stage(flops[-1]):
            miss(f"scan chain {index}: ends on the synchronizer first stage {flops[-1]}")
        print(f"scan chain {index}: {clock}, {len(flops)} flip-flops")
    core_lengths = [lengths[i] for i in range(CORE_CHAINS) if i in lengths]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        miss(f"scan chains: core chains hold {min(core_lengths)} to {max(core_lengths)} flip-flops, not balanced within 1")
    loose = scan_flops - stitched
    if loose:
        miss(f"scan chains: {len(loose)} scan flip-flops on no chain, such as {sorted(loose)[0]}")

    if misses:
        print(f"FAIL: {len(misses)} misses")
        return 1
    if pending:
        print(f"OPEN: floorplan and scan targets met but for {len(pending)} pending misses")
        return 0
    print("PASS: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
