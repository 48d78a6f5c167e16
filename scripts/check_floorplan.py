#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# TARGETS
ASPECT = (1.14, 1.26)              # height over width, about 1.2
START_UTILIZATION = (0.46, 0.50)   # outline sized at 48%
PLACED_UTILIZATION_MAX = 0.60
CHANNEL_UM = (10.0, 14.0)
CLOCK_GAP_UM = (5.0, 8.0)
EAST_STRIP_MIN_UM = 30.0
HALO_UM = 2.0
SIGNAL_LAYERS = ("M1", "M7")
CLK_CHAINS = 16
PCLK_CHAINS = 1

EDGES = [                          # first match wins
    (r"iss_", "west"),
    (r"opnd_|lres_", "east"),
    (r"ldr_", "north"),
    (r"apb_|clk$|pclk$|rst_n$|presetn$|scan_|test_mode$", "south"),
]
ORIENT = {                         # DEF names of R180, MX, MY and R0
    ("north", "low"): "S", ("north", "high"): "FS",
    ("south", "low"): "FN", ("south", "high"): "N",
}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
SYNC_FIRST_STAGE = re.compile(r"sync[\]\\]*[./_]meta")

results = []


def report(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAILED'} {name}: {detail}")


# LEF AND DEF
def read_lef(path, masters):
    text = Path(path).read_text()
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
        pins = {}
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            rects = [[float(v) for v in r.split()] for r in re.findall(r"RECT\s+([-\d. ]+);", pin.group(2))]
            pins[pin.group(1)] = {"direction": direction.group(1) if direction else "INPUT",
                                  "use": use.group(1) if use else "SIGNAL", "rects": rects}
        masters[match.group(1)] = {"class": kind.group(1) if kind else "CORE",
                                   "size": (float(size.group(1)), float(size.group(2))) if size else (0, 0),
                                   "pins": pins}


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / dbu for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                           text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
        rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu))
    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;", text, re.M):
        for layer in match.group(5).split():
            tracks.setdefault((layer, match.group(1)), (int(match.group(2)) / dbu, int(match.group(4)) / dbu))

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", match.group(3))
        components[match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / dbu if placed else None,
            "y": int(placed.group(3)) / dbu if placed else None,
            "xy_dbu": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": [int(v) / dbu for v in halo.groups()] if halo else None,
        }

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(3)
        layer = re.search(r"LAYER\s+(\S+)", body)
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[match.group(1).replace("\\", "")] = {
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "layers": re.findall(r"LAYER\s+(\S+)", body),
            "x": int(placed.group(2)) / dbu if placed else None,
            "y": int(placed.group(3)) / dbu if placed else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = []
    for match in re.finditer(r"-\s+PLACEMENT(.*?);", section(text, "BLOCKAGES"), re.S):
        if re.search(r"\+\s+(SOFT|PARTIAL)", match.group(1)):
            continue
        for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)):
            blockages.append([int(v) / dbu for v in rect.groups()])

    nets = {}
    wired_layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        name = match.group(1).replace("\\", "")
        body = match.group(2)
        connections = [(a.replace("\\", ""), b.replace("\\", ""))
                       for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
        nets[name] = connections
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))
        if layers:
            wired_layers[name] = layers
    return {"dbu": dbu, "die": die, "rows": rows, "tracks": tracks, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "wired_layers": wired_layers}


def read_make_settings(path, seen=None):
    settings = {}
    seen = seen or set()
    path = Path(path)
    if path in seen or not path.exists():
        return settings
    seen.add(path)
    for line in path.read_text().splitlines():
        include = re.match(r"^\s*-?include\s+(\S+)", line)
        if include and "$" not in include.group(1):
            settings.update(read_make_settings(path.parent / include.group(1), seen))
            continue
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


# CHECKS
def check_outline(design, masters, plan, targets):
    xs = [row[0] for row in design["rows"]] + [row[2] for row in design["rows"]]
    ys = [row[1] for row in design["rows"]]
    row_height = max((masters[c["master"]]["size"][1] for c in design["components"].values()
                      if masters[c["master"]]["class"].startswith("CORE")), default=0.27)
    core = [min(xs), min(ys), max(xs), max(ys) + row_height]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = height / width
    report("outline", ASPECT[0] <= aspect <= ASPECT[1],
           f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {ASPECT[0]} to {ASPECT[1]})")

    area = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] in ("CORE SPACER", "CORE ANTENNACELL") or "DECAP" in component["master"] \
                or "FILL" in component["master"]:
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / (width * height)
    report("utilization", utilization <= targets.placed_utilization,
           f"{utilization:.3f} placed (cells, taps and macros over the core), at most {targets.placed_utilization}")
    if plan:
        low, high = targets.start_utilization
        start = plan["outline"]["utilization"]
        report("starting utilization", low <= start <= high,
               f"{start:.3f} from the synthesized netlist (target {low} to {high})")
        planned = plan["core"]
        same = all(abs(a - b) < 0.01 for a, b in zip(planned, core))
        report("outline matches floorplan", same, f"placed core {[round(v, 3) for v in core]}, planned {planned}")
    if targets.slot:
        die = design["die"]
        fits = die[2] - die[0] <= targets.slot[0] + 1e-6 and die[3] - die[1] <= targets.slot[1] + 1e-6
        report("die in slot", fits, f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um "
               f"({(die[2] - die[0]) * (die[3] - die[1]):.0f} um2), slot {targets.slot[0]} x {targets.slot[1]} um")
    return core


def macro_key(name):
    bank = re.search(r"u_bank\\?[\[_](\d+)\\?[\]_]", name)
    half = re.search(r"(?<![A-Za-z])(low|high)(?![A-Za-z])", name)
    return (int(bank.group(1)), half.group(1)) if bank and half else None


def check_macros(design, masters, core, targets):
    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    boxes = {}
    problems = []
    for name, component in macros.items():
        key = macro_key(name)
        if key is None:
            problems.append(f"{name}: no bank and half in its name")
            continue
        if component["status"] != "FIXED":
            problems.append(f"{name}: {component['status']}, not FIXED")
        boxes[key] = box_of(component, masters)
    if len(macros) != 16 or len(boxes) != 16:
        report("macro count", False, f"{len(macros)} macros, {len(boxes)} with bank and half (16 expected)")
        return {}
    middle = (core[1] + core[3]) / 2

    wrong = []
    for name, component in macros.items():
        bank, half = macro_key(name)
        row = "north" if bank < 4 else "south"
        box = boxes[(bank, half)]
        if (box[1] > middle) != (row == "north"):
            problems.append(f"{name}: in the {'north' if box[1] > middle else 'south'} row")
        if component["orient"] != ORIENT[(row, half)]:
            wrong.append(f"{name} {component['orient']} (expected {ORIENT[(row, half)]})")
    report("macro orientation", not wrong, "; ".join(wrong) or "16 macros: north row S and FS, south row FN and N")

    for row, banks in (("north", range(0, 4)), ("south", range(4, 8))):
        order = [boxes[(bank, half)][0] for bank in banks for half in ("low", "high")]
        if order != sorted(order):
            problems.append(f"{row} row not in bank order from the west")
    for (key_a, a) in boxes.items():
        for (key_b, b) in boxes.items():
            if key_a < key_b and overlaps(a, b):
                problems.append(f"banks {key_a} and {key_b} overlap")
    report("macro placement", not problems, "; ".join(problems) or "banks 0 to 3 north, 4 to 7 south, from the west")

    channels = [boxes[(bank, "high")][0] - boxes[(bank, "low")][2] for bank in range(8)]
    report("bank channels", all(CHANNEL_UM[0] - 1e-6 <= w <= CHANNEL_UM[1] + 1e-6 for w in channels),
           f"{min(channels):.3f} to {max(channels):.3f} um (target {CHANNEL_UM[0]} to {CHANNEL_UM[1]})")
    gap = boxes[(6, "low")][0] - boxes[(5, "high")][2]
    report("clock gap", CLOCK_GAP_UM[0] <= gap <= CLOCK_GAP_UM[1],
           f"{gap:.3f} um between banks 5 and 6 (target {CLOCK_GAP_UM[0]} to {CLOCK_GAP_UM[1]})")
    strip = core[2] - max(box[2] for box in boxes.values())
    report("east strip", strip >= targets.east_strip, f"{strip:.3f} um free of macros (at least {targets.east_strip})")

    off_track = []
    for name, component in macros.items():
        master = masters[component["master"]]
        width, height = master["size"]
        flip_y = component["orient"] in ("S", "FS")
        for pin_name, pin in master["pins"].items():
            if pin["use"] != "SIGNAL" or not pin["rects"]:
                continue
            x0, y0, x1, y1 = pin["rects"][0]
            centre = (y0 + y1) / 2
            y = component["y"] + (height - centre if flip_y else centre)
            # The SRAM's signal pins all lie on M4, which runs horizontally.
            start, step = design["tracks"].get(("M4", "Y"), (None, None))
            if start is None:
                off_track.append("no M4 tracks in the DEF")
                break
            if abs(((y - start) / step) - round((y - start) / step)) > 1e-3:
                off_track.append(f"{name}/{pin_name} at y {y:.4f}")
                break
    report("macro pins on track", not off_track, "; ".join(off_track[:4]) or "every signal pin centre on an M4 track")
    return boxes


def check_keepouts(design, masters, boxes):
    keepouts = [[b[0] - HALO_UM, b[1] - HALO_UM, b[2] + HALO_UM, b[3] + HALO_UM] for b in boxes.values()]
    keepouts += design["blockages"]
    inside = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = box_of(component, masters)
        for keepout in keepouts:
            if overlaps(box, keepout):
                inside.append(name)
                break
    report("keep-outs", not inside,
           f"{len(inside)} cells inside a macro halo of {HALO_UM} um or a placement blockage"
           + (f", first {inside[:3]}" if inside else ""))


def check_pins(design, boxes, core, targets):
    die = design["die"]
    band = (max(b[3] for k, b in boxes.items() if k[0] >= 4), min(b[1] for k, b in boxes.items() if k[0] < 4))
    strip_x = max(b[2] for b in boxes.values())
    gap = (boxes[(5, "high")][2], boxes[(6, "low")][0])
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        expected = next((side for pattern, side in EDGES if re.match(pattern, name)), None)
        if expected is None:
            wrong.append(f"{name} has no edge in the plan")
        elif edge != expected:
            wrong.append(f"{name} on the {edge} edge (expected {expected})")
        elif edge == "west" and not band[0] < pin["y"] < band[1]:
            wrong.append(f"{name} outside the band")
        elif edge == "north" and pin["x"] < strip_x - targets.north_extend:
            wrong.append(f"{name} more than {targets.north_extend} um west of the east strip")
        elif name in ("clk", "pclk") and not gap[0] < pin["x"] < gap[1]:
            wrong.append(f"{name} not in the clock gap")
    report("pin sides", not wrong, "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")
           if wrong else f"{len(design['pins'])} pins on their planned edges")

    lanes = []
    for lane in range(8):
        ys = [design["pins"][f"{bus}[{bit}]"]["y"] for bus in ("opnd_data0", "opnd_data1", "opnd_data2", "lres_data")
              for bit in range(32 * lane, 32 * lane + 32) if f"{bus}[{bit}]" in design["pins"]]
        lanes.append((min(ys), max(ys)) if len(ys) == 128 else None)
    ordered = all(lanes) and all(lanes[i][0] > lanes[i + 1][1] for i in range(7))
    report("lane order", ordered, "lanes 0 to 7 from north to south, 128 pins each, not interleaved"
           if ordered else f"lane spans {lanes}")


def check_scan(design, masters):
    nets = design["nets"]
    drivers, sinks, pin_net = {}, {}, {}
    for net, connections in nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if component == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    sinks.setdefault(net, []).append(("PIN", pin))
                continue
            master = design["components"].get(component, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (component, pin)
            else:
                sinks.setdefault(net, []).append((component, pin))
    design["pin_net"] = pin_net

    def is_scan_flop(component):
        return "SI" in masters[design["components"][component]["master"]]["pins"]

    def forward(net, limit=64):
        # Scan flops and ports that a net reaches through buffers and inverters.
        found, frontier, seen = [], [net], set()
        while frontier and limit:
            limit -= 1
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in sinks.get(current, []):
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and is_scan_flop(component):
                    found.append((component, pin))
                elif PASS_THROUGH.match(design["components"][component]["master"]):
                    output = next((p for p, d in masters[design["components"][component]["master"]]["pins"].items()
                                   if d["direction"] == "OUTPUT"), None)
                    if output and (component, output) in pin_net:
                        frontier.append(pin_net[(component, output)])
        return found

    def clock_root(component, limit=64):
        net = pin_net.get((component, "CLK"))
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return pin
            master = design["components"][cell]["master"]
            inputs = [p for p, d in masters[master]["pins"].items() if d["direction"] == "INPUT"]
            step = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
            if step is None:
                return None
            net = pin_net.get((cell, step))
        return None

    def data_source(component, limit=64):
        net = pin_net.get((component, "D"))
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == "PIN":
                return ("port", pin)
            master = design["components"][cell]["master"]
            if not PASS_THROUGH.match(master):
                return ("cell", cell)
            net = pin_net.get((cell, "A"))
        return None

    scan_ins = sorted((p for p in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", p)),
                      key=lambda p: int(re.search(r"\d+", p).group()))
    chains = []
    problems = []
    for port in scan_ins:
        index = int(re.search(r"\d+", port).group())
        net = design["pins"][port]["net"]
        flops, seen = [], set()
        end = None
        while True:
            reached = forward(net)
            flop_hits = [c for c, p in reached if c != "PIN"]
            port_hits = [p for c, p in reached if c == "PIN" and p.startswith("scan_out")]
            if len(flop_hits) == 1 and flop_hits[0] not in seen:
                flop = flop_hits[0]
                seen.add(flop)
                flops.append(flop)
                output = next((p for p in ("QN", "Q") if (flop, p) in pin_net), None)
                if output is None:
                    break
                net = pin_net[(flop, output)]
                continue
            if port_hits and not flop_hits:
                end = port_hits[0]
            break
        chains.append((index, flops, end))

    if not chains or all(not flops for _, flops, _ in chains):
        report("scan chains", False, "no chain found from any scan_in port: the design has no stitched chains yet")
        return

    clocks = {}
    for index, flops, end in chains:
        if not flops:
            problems.append(f"chain {index}: scan_in[{index}] reaches no scan flop")
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index}: ends at {end or 'no scan_out port'} after {len(flops)} flops")
        roots = {clock_root(flop) for flop in flops}
        if len(roots) != 1 or None in roots:
            problems.append(f"chain {index}: clocks {sorted(str(r) for r in roots)}")
        clocks[index] = roots.pop() if len(roots) == 1 else None
        last = flops[-1]
        source = data_source(last)
        last_clock = clock_root(last)
        crossing = source is not None and (
            (source[0] == "port" and source[1] in ("rst_n", "presetn")) or
            (source[0] == "cell" and clock_root(source[1]) not in (None, last_clock)))
        if SYNC_FIRST_STAGE.search(last) or crossing:
            problems.append(f"chain {index}: ends on synchronizer first stage {last}")
    counted = {"clk": sum(1 for c in clocks.values() if c == "clk"),
               "pclk": sum(1 for c in clocks.values() if c == "pclk")}
    if len(chains) != CLK_CHAINS + PCLK_CHAINS or counted["clk"] != CLK_CHAINS or counted["pclk"] != PCLK_CHAINS:
        problems.append(f"{len(chains)} chains, {counted['clk']} in clk and {counted['pclk']} in pclk "
                        f"({CLK_CHAINS} and {PCLK_CHAINS} expected)")
    lengths = [len(flops) for _, flops, _ in chains]
    report("scan chains", not problems, "; ".join(problems[:6]) if problems else
           f"{len(chains)} chains, {counted['clk']} in clk, {counted['pclk']} in pclk, "
           f"{min(lengths)} to {max(lengths)} flops, none ending on a synchronizer's first stage")


def check_layers(design, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    clock_low = settings.get("MIN_CLK_ROUTING_LAYER", low)
    number = lambda layer: int(layer[1:]) if layer and re.fullmatch(r"M\d+", layer) else None
    ok = number(low) is not None and number(high) is not None and number(low) >= number(SIGNAL_LAYERS[0]) \
        and number(high) <= number(SIGNAL_LAYERS[1]) and (number(clock_low) or 0) >= number(SIGNAL_LAYERS[0])
    report("routing layers", ok, f"flow routes signals on {low} to {high} (clock from {clock_low}), "
                                 f"allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

    top = number(SIGNAL_LAYERS[1])
    high_pins = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")
                 and any(number(layer) and number(layer) > top for layer in p["layers"])]
    high_wires = [n for n, layers in design["wired_layers"].items() if any(number(layer) > top for layer in layers)]
    report("signals below M8", not high_pins and not high_wires,
           f"{len(high_pins)} signal pins and {len(high_wires)} signal nets above {SIGNAL_LAYERS[1]}")

    supply = {n: p for n, p in design["pins"].items() if p["use"] in ("POWER", "GROUND")}
    on_mesh = {p["net"] for p in supply.values() if set(p["layers"]) & {"M8", "M9"}}
    report("supply pins", {"VDD", "VSS"} <= on_mesh,
           f"block supply pins on M8/M9 for {sorted(on_mesh) or 'no net'}")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design and flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed design")
    parser.add_argument("--floorplan", help="floorplan.json written by floorplan/floorplan.py")
    parser.add_argument("--flow-config", required=True, help="flow make settings (config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files")
    parser.add_argument("--start-utilization", type=float, nargs=2, default=START_UTILIZATION, metavar="FRACTION")
    parser.add_argument("--placed-utilization", type=float, default=PLACED_UTILIZATION_MAX, metavar="FRACTION")
    parser.add_argument("--east-strip", type=float, default=EAST_STRIP_MIN_UM, metavar="UM")
    parser.add_argument("--north-extend", type=float, default=0.0, metavar="UM",
                        help="how far west of the east strip the north pins may lie")
    parser.add_argument("--slot", type=float, nargs=2, metavar="UM", help="largest die width and height")
    args = parser.parse_args()

    for path in [args.def_path, args.flow_config] + ([args.floorplan] if args.floorplan else []):
        if not Path(path).is_file():
            print(f"FAILED inputs: {path} not found")
            sys.exit(1)

    masters = {}
    lefs = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM / "lef" / "fakeram_256x128.lef"] + [Path(p) for p in args.lef]
    for path in lefs:
        read_lef(path, masters)
    design = read_def(args.def_path)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        print(f"FAILED inputs: no LEF for {unknown[:5]}")
        sys.exit(1)
    plan = json.loads(Path(args.floorplan).read_text()) if args.floorplan else None
    settings = read_make_settings(args.flow_config)

    core = check_outline(design, masters, plan, args)
    boxes = check_macros(design, masters, core, args)
    if boxes:
        check_keepouts(design, masters, boxes)
        check_pins(design, boxes, core, args)
    check_scan(design, masters)
    check_layers(design, settings)

    failed = results.count(False)
    print(f"{'FAILED' if failed else 'PASS'} check_floorplan: {len(results) - failed} of {len(results)} checks pass")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
