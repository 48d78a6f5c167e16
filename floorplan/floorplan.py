#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

# PLAN FIGURES
UTILIZATION = 0.48
ASPECT = 1.2                  # height over width
# Core fixed at RTL freeze: the frozen netlist with every flop sized as its scan
# twin, taps and macros at 48% and 1.2:1. --outline none sizes it afresh.
CORE_UM = (232.146, 278.64)
CHANNEL_UM = 12.0             # between the two halves of a bank, 10 to 14
CLOCK_GAP_UM = 6.0            # between banks 5 and 6
EAST_STRIP_UM = 30.0          # minimum macro-free width at the east edge
BAND_MIN_UM = 40.0
HALO_UM = 2.0                 # row keep-out around every macro
# Neighbouring banks stand back to back. Their M4 obstructions count as wide
# metal, which needs 0.072 um of spacing on this kit, not the 0.024 minimum.
MACRO_SPACING_UM = 0.072
CORE_MARGIN_UM = 1.08         # die edge to core edge, 20 sites and 4 rows
TAP_DISTANCE_UM = 25.0

# POWER GRID
SUPPLY_V = 0.70               # typical corner, where static drop is judged
MACRO_MW = 4.0
LOGIC_MW_PER_KUM2 = 3.0       # cell power estimate per 1000 um2 of cell area
BLOCK_DROP_PCT = 1.5          # the block's share of the 3% limit
DESIGN_FRACTION = 0.5         # of that share, for what the strap model leaves out
RAIL_PITCH_UM = 0.54
STRAP_PITCH_UM = 5.4          # M5 and M6
STRAPS = {                    # layer: (width, VDD to VSS spacing) in um
    "M5": (0.120, 0.072),
    "M6": (0.288, 0.096),
    "M8": (1.600, None),
    "M9": (1.600, None),
}
M6_OFFSET_UM = 0.513
STACK_PITCH_UM = 1.28         # M6 to M8 via stacks, every 20th M7 track
CUT_PITCH = {"M6-M8": 0.078, "M8-M9": 0.114}
MESH_PITCHES = [43.2, 37.8, 32.4, 27.0, 21.6, 16.2]


def fail(message):
    print(f"floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def snap_down(value, pitch, offset=0.0):
    return math.floor((value - offset) / pitch + 1e-6) * pitch + offset


def snap_up(value, pitch, offset=0.0):
    return math.ceil((value - offset) / pitch - 1e-6) * pitch + offset


def um(value):
    return round(value, 3)


# LEF
def read_lef(path, library):
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*MANUFACTURINGGRID\s+([\d.]+)", text, re.M):
        library["grid"] = float(match.group(1))
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            library["sites"][match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        layer = library["layers"].setdefault(match.group(1), {})
        kind = re.search(r"TYPE\s+(\w+)", body)
        if kind:
            layer["type"] = kind.group(1)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M) or \
            re.search(r"CUTCLASS\s+\S+\s+WIDTH\s+([\d.]+)", body)
        if width:
            layer["width"] = float(width.group(1))
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
        pins = {}
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s*$", body, re.M | re.S):
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            shapes = []
            layer = None
            for token in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d. ]+);", pin.group(2)):
                if token.group(1):
                    layer = token.group(1)
                else:
                    shapes.append((layer, [float(v) for v in token.group(2).split()]))
            pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
        library["macros"][match.group(1)] = {
            "class": kind.group(1) if kind else "CORE",
            "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
            "pins": pins,
        }


def read_tracks(path):
    tracks = {}
    for match in re.finditer(r"make_tracks\s+(\S+)\s+(.*)", Path(path).read_text()):
        values = dict(re.findall(r"-(\w+)\s+([\d.]+)", match.group(2)))
        tracks.setdefault(match.group(1), {k: float(v) for k, v in values.items()})
    return tracks


def read_sheet_resistance(rules_path):
    # Per-length resistance of the minimum-width wire, converted to ohm per square.
    sheet = {}
    text = Path(rules_path).read_text()
    for match in re.finditer(r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n\S+ \S+ \S+ ([\d.eE+-]+)",
                             text, re.M):
        width = float(match.group(2))
        sheet[f"M{match.group(1)}"] = float(match.group(3)) * 1000.0 * width
    return sheet


def read_via_resistance(setrc_path):
    vias = {}
    for match in re.finditer(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+([\d.eE+-]+)", Path(setrc_path).read_text()):
        vias[match.group(1)] = float(match.group(2)) * 1000.0
    return vias


# NETLIST
def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        modules[match.group(1)] = (match.group(3), match.group(4))
    if top not in modules:
        fail(f"module {top} not found in {path}")

    def ports(header, body):
        found = []
        declarations = re.finditer(
            r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*?)(?=;|\binput\b|\boutput\b|\binout\b|$)",
            header + ";" + body)
        for declaration in declarations:
            names = [n.strip().lstrip("\\") for n in declaration.group(4).split(",")]
            for name in names:
                if re.fullmatch(r"[A-Za-z_][\w$]*", name):
                    msb = int(declaration.group(2)) if declaration.group(2) else None
                    lsb = int(declaration.group(3)) if declaration.group(3) else None
                    found.append((name, declaration.group(1), msb, lsb))
        return found

    keywords = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1", "tri", "genvar"}
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    counts = {}

    def expand(module, prefix, depth):
        if depth > 64:
            fail("netlist hierarchy too deep")
        for statement in modules[module][1].split(";"):
            match = instance_pattern.match(statement)
            if not match or match.group(1) in keywords:
                continue
            cell, name = match.group(1), prefix + match.group(2).lstrip("\\")
            if cell in modules:
                expand(cell, name + ".", depth + 1)
            else:
                counts.setdefault(cell, []).append(name)

    expand(top, "", 0)
    return ports(*modules[top]), counts


# OUTLINE
def size_outline(args, library, counts):
    site_width, row_height = library["sites"][args.site]
    std_area = 0.0
    macros = []
    missing = set()
    for cell, names in counts.items():
        master = library["macros"].get(cell)
        if master is None:
            missing.add(cell)
            continue
        if master["class"].startswith("BLOCK"):
            macros += [(name, cell) for name in names]
            continue
        # Every flop becomes its scan twin after the floorplan, so it is sized as one.
        twin = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)$", cell)
        if twin:
            master = library["macros"].get(f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}")
            if master is None:
                fail(f"no scan twin of {cell}")
        std_area += master["size"][0] * master["size"][1] * len(names)
    if missing:
        fail("cells without a LEF: " + " ".join(sorted(missing)[:10]))
    if len(macros) != 16:
        fail(f"expected 16 SRAM macros, found {len(macros)}")
    masters = {cell for _, cell in macros}
    if len(masters) != 1:
        fail("expected one SRAM master, found " + " ".join(sorted(masters)))
    macro_master = masters.pop()
    macro_width, macro_height = library["macros"][macro_master]["size"]
    macro_area = 16 * macro_width * macro_height
    tap_width = min(m["size"][0] for m in library["macros"].values() if m["class"] == "CORE WELLTAP")

    bank_width = 2 * macro_width + args.channel
    macro_span = 4 * bank_width + args.clock_gap + 0.2
    min_width = macro_span + args.east_strip

    # Taps depend on the outline, so size it three times. A row beside the macros is
    # cut into up to six pieces, each with two endcaps.
    tap_area = 0.0
    for _ in range(3):
        core_area = (std_area + tap_area + macro_area) / args.utilization
        width = max(math.sqrt(core_area / args.aspect), min_width)
        height = core_area / width
        rows = height / row_height
        cut_rows = 2 * macro_height / height
        taps_per_row = width / args.tap_distance + 2 + cut_rows * 2 * 6
        tap_area = rows * taps_per_row * tap_width * row_height

    if args.slot:
        # The largest core on the placement grid whose die fits the slot.
        width = snap_down(args.slot[0] - 2 * args.core_margin, site_width)
        height = snap_down(args.slot[1] - 2 * args.core_margin, row_height)
        source = "slot"
    elif args.outline != ["none"]:
        if len(args.outline) != 2:
            fail("--outline takes a width and a height, or 'none'")
        width, height = (float(value) for value in args.outline)
        source = "fixed"
    else:
        source = "utilization"
    width = snap_up(width, site_width)
    height = snap_up(height, row_height)
    if width < min_width:
        fail(f"core width {width:.2f} um leaves less than {args.east_strip} um east of the macros")
    if height < 2 * macro_height + BAND_MIN_UM:
        fail(f"core height {height:.2f} um leaves no logic band between the macro rows")
    return {
        "source": source,
        "std_cell_area_um2": um(std_area),
        "tap_area_um2": um(tap_area),
        "macro_area_um2": um(macro_area),
        "core_width_um": um(width),
        "core_height_um": um(height),
        "utilization": round((std_area + tap_area + macro_area) / (width * height), 4),
        "aspect": round(height / width, 3),
    }, macros, macro_master


# MACROS
def macro_name_key(name):
    bank = re.search(r"u_bank\\?[\[_](\d+)\\?[\]_]", name)
    half = re.search(r"(?<![A-Za-z])(low|high)(?![A-Za-z])", name)
    if not bank or not half:
        fail(f"cannot tell bank and half of macro {name}")
    return int(bank.group(1)), half.group(1)


def orient_flips(orient):
    return {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}[orient]


def pin_track_offset(library, master, orient, track):
    # Origin offset (modulo the track pitch) that puts every signal pin centre on a track.
    width, height = library["macros"][master]["size"]
    _, flip_y = orient_flips(orient)
    residues = set()
    for pin in library["macros"][master]["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            centre = (y0 + y1) / 2
            if flip_y:
                centre = height - centre
            residue = round((track["y_offset"] - centre) % track["y_pitch"], 4)
            residues.add(0.0 if math.isclose(residue, track["y_pitch"]) else residue)
    if len(residues) != 1:
        fail(f"pins of {master} do not share one track phase: {sorted(residues)}")
    return residues.pop()


def place_macros(args, library, outline, macros, macro_master):
    site_width, _ = library["sites"][args.site]
    width, height = library["macros"][macro_master]["size"]
    x0, y0 = args.core_margin, args.core_margin
    x1, y1 = x0 + outline["core_width_um"], y0 + outline["core_height_um"]
    pin_layer = {layer for pin in library["macros"][macro_master]["pins"].values()
                 if pin["use"] == "SIGNAL" for layer, _ in pin["shapes"]}
    if len(pin_layer) != 1:
        fail(f"{macro_master} has signal pins on {sorted(pin_layer)}")
    pin_layer = pin_layer.pop()
    track = library["tracks"][pin_layer]

    orients = {("north", "low"): "R180", ("north", "high"): "MX",
               ("south", "low"): "MY", ("south", "high"): "R0"}
    placed = {}
    grid = library["grid"]
    for row, banks in (("north", range(0, 4)), ("south", range(4, 8))):
        cursor = x0
        for bank in banks:
            if bank == 6:
                cursor += args.clock_gap
            for half in ("low", "high"):
                orient = orients[(row, half)]
                phase = pin_track_offset(library, macro_master, orient, track)
                x = snap_up(cursor, site_width, x0)
                if row == "north":
                    y = snap_down(y1 - height, track["y_pitch"], phase)
                else:
                    y = snap_up(y0, track["y_pitch"], phase)
                x, y = round(x / grid) * grid, round(y / grid) * grid
                placed[(bank, half)] = {"bank": bank, "half": half, "row": row, "orient": orient,
                                        "box": [um(x), um(y), um(x + width), um(y + height)]}
                cursor = x + width + (args.channel if half == "low" else MACRO_SPACING_UM)

    names = {}
    for name, cell in macros:
        key = macro_name_key(name)
        if key in names:
            fail(f"macros {names[key]} and {name} both map to bank {key[0]} {key[1]}")
        names[key] = name
    if set(names) != set(placed):
        fail("macro names do not cover banks 0 to 7, low and high")
    for key, entry in placed.items():
        entry["instance"] = names[key]

    boxes = [entry["box"] for entry in placed.values()]
    east_edge = max(box[2] for box in boxes)
    south_top = max(box[3] for box in boxes if box[1] < (y0 + y1) / 2)
    north_bottom = min(box[1] for box in boxes if box[1] > (y0 + y1) / 2)
    gap_left = placed[(5, "high")]["box"][2]
    gap_right = placed[(6, "low")]["box"][0]
    channels = []
    for bank in range(8):
        low, high = placed[(bank, "low")]["box"], placed[(bank, "high")]["box"]
        channels.append({"bank": bank, "box": [low[2], low[1], high[0], low[3]], "width_um": um(high[0] - low[2])})
    regions = {
        "band": [um(x0), um(south_top), um(x1), um(north_bottom)],
        "band_height_um": um(north_bottom - south_top),
        "east_strip": [um(east_edge), um(y0), um(x1), um(y1)],
        "east_strip_width_um": um(x1 - east_edge),
        "clock_gap": [um(gap_left), um(y0), um(gap_right), um(south_top)],
        "channels": channels,
    }
    return [placed[key] for key in sorted(placed)], regions


# PINS
def bus_bits(ports, name):
    for port, direction, msb, lsb in ports:
        if port == name:
            if msb is None:
                return [name]
            return [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
    return []


def spread(count, low, high, pitch, offset):
    # Centred run of on-track positions, as far apart as the span allows.
    if count == 0:
        return []
    step = max(pitch, snap_down((high - low) / count, pitch))
    start = snap_up((low + high) / 2 - step * (count - 1) / 2, pitch, offset)
    positions = [start + i * step for i in range(count)]
    if positions[-1] > high + 1e-6 or start < low - 1e-6:
        fail(f"{count} pins do not fit between {low:.2f} and {high:.2f} um")
    return positions


def order_pins(ports):
    def bits(*names):
        return [bit for name in names for bit in bus_bits(ports, name)]

    lanes = []
    for lane in range(8):
        group = []
        for bit in range(32 * lane, 32 * lane + 32):
            group += [f"opnd_data0[{bit}]", f"opnd_data1[{bit}]", f"opnd_data2[{bit}]", f"lres_data[{bit}]"]
        lanes.append(group)
    east_control = bits("opnd_valid", "opnd_warp", "opnd_dst", "lres_valid", "lres_ready", "lres_warp", "lres_reg")
    # east edge listed from north to south, lane 0 first
    east = [pin for lane in lanes[:4] for pin in lane] + east_control + [pin for lane in lanes[4:] for pin in lane]
    west = bits("iss_valid", "iss_ready", "iss_warp", "iss_src0", "iss_src1", "iss_src2", "iss_src_en", "iss_dst",
                "iss_reuse", "iss_lane")
    # north edge listed from west to east, lane 0 of the data nearest the north-east corner
    north = bits("ldr_valid", "ldr_ready", "ldr_warp", "ldr_reg") + list(reversed(bits("ldr_data")))
    scan = [pin for i in range(len(bus_bits(ports, "scan_in")))
            for pin in (f"scan_in[{i}]", f"scan_out[{i}]")]
    south = bits("rst_n", "presetn", "test_mode", "scan_en", "apb_psel", "apb_penable", "apb_pwrite",
                 "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr") + scan
    clocks = bits("clk", "pclk")
    return {"west": west, "east": east, "north": north, "south": south, "clocks": clocks}


def place_pins(args, library, outline, regions, ports):
    groups = order_pins(ports)
    all_bits = [bit for port, _, _, _ in ports for bit in bus_bits(ports, port)]
    listed = [pin for group in groups.values() for pin in group]
    unknown = [pin for pin in listed if pin not in set(all_bits)]
    unlisted = [bit for bit in all_bits if bit not in set(listed)]
    if unknown or unlisted or len(listed) != len(set(listed)):
        fail(f"pin order does not match the ports: unknown {unknown[:5]}, unlisted {unlisted[:5]}")

    die_width = outline["core_width_um"] + 2 * args.core_margin
    die_height = outline["core_height_um"] + 2 * args.core_margin
    horizontal, vertical = library["tracks"][args.pin_layer_h], library["tracks"][args.pin_layer_v]
    corner = 2.0
    band = regions["band"]
    strip = regions["east_strip"]
    gap = regions["clock_gap"]
    pins = []

    def add(edge, names, positions, layer):
        for index, (name, position) in enumerate(zip(names, positions)):
            if edge == "west":
                x, y = 0.0, position
            elif edge == "east":
                x, y = die_width, position
            elif edge == "north":
                x, y = position, die_height
            else:
                x, y = position, 0.0
            pins.append({"pin": name, "edge": edge, "index": index, "layer": layer, "x": um(x), "y": um(y)})

    west_y = spread(len(groups["west"]), band[1] + corner, band[3] - corner, 10 * horizontal["y_pitch"],
                    horizontal["y_offset"])
    add("west", groups["west"], list(reversed(west_y)), args.pin_layer_h)

    east_y = spread(len(groups["east"]), args.core_margin + corner, die_height - args.core_margin - corner,
                    horizontal["y_pitch"], horizontal["y_offset"])
    add("east", groups["east"], list(reversed(east_y)), args.pin_layer_h)

    north_x = spread(len(groups["north"]), strip[0] - args.north_extend + corner, strip[2] - corner,
                     vertical["x_pitch"], vertical["x_offset"])
    add("north", groups["north"], north_x, args.pin_layer_v)

    south_x = spread(len(groups["south"]), strip[0] + corner, strip[2] - corner, vertical["x_pitch"],
                     vertical["x_offset"])
    add("south", groups["south"], south_x, args.pin_layer_v)

    clock_x = spread(len(groups["clocks"]), gap[0] + 1.0, gap[2] - 1.0, vertical["x_pitch"], vertical["x_offset"])
    add("south", groups["clocks"], clock_x, args.pin_layer_v)
    return pins


# POWER GRID
def derive_grid(args, library, outline, regions, macro_master):
    sheet = read_sheet_resistance(args.rcx_rules)
    via = read_via_resistance(args.setrc)
    macro_width, macro_height = library["macros"][macro_master]["size"]
    budget_mv = BLOCK_DROP_PCT / 100 * SUPPLY_V * 1000 * DESIGN_FRACTION

    logic_mw = outline["std_cell_area_um2"] / 1000 * LOGIC_MW_PER_KUM2
    logic_area = outline["core_width_um"] * outline["core_height_um"] - outline["macro_area_um2"]
    logic_density = logic_mw / 1000 / SUPPLY_V / logic_area
    macro_density = MACRO_MW / 1000 / SUPPLY_V / (macro_width * macro_height)
    density = max(logic_density, macro_density)

    def per_um(layer):
        return sheet[layer] / STRAPS[layer][0]

    def cut_area_ratio(cut_layer, area):
        # Resistance of a via falls with its cut area, counted in minimum cuts.
        return area / library["layers"][cut_layer]["width"] ** 2

    m5_width, m5_spacing = STRAPS["M5"]
    m6_width, m6_spacing = STRAPS["M6"]
    m8_width = STRAPS["M8"][0]
    m8_spacing = STRAP_PITCH_UM + m6_width + m6_spacing - m8_width
    m8_pair = m8_width + m8_spacing

    def drops(pitch):
        # Each level is a strap loaded evenly and fed at both ends by the level above.
        # M6 carries no current across its own length: M8 lies on every fourth M6
        # strap or so, and the M5 straps collect between those lines.
        result = {}
        rail_per_um = 1 / (1 / (sheet["M1"] / 0.018) + 1 / (sheet["M2"] / 0.018))
        result["M1_M2_rails"] = logic_density * RAIL_PITCH_UM * rail_per_um * STRAP_PITCH_UM ** 2 / 8
        result["rail_vias"] = logic_density * RAIL_PITCH_UM * STRAP_PITCH_UM * (via["V2"] + via["V3"] + via["V4"])
        result["M5"] = density * STRAP_PITCH_UM * per_um("M5") * pitch ** 2 / 8
        result["V5"] = density * STRAP_PITCH_UM * pitch * via["V5"] / cut_area_ratio("V5", 2 * 0.024 * m6_width)
        stack = via["V6"] / cut_area_ratio("V6", 0.032 * m6_width) + via["V7"]
        result["M6_M8_stacks"] = density * pitch * STACK_PITCH_UM * stack
        result["M8"] = density * pitch * per_um("M8") * pitch ** 2 / 8
        result["V8"] = density * pitch ** 2 * via["V8"] / cut_area_ratio("V8", m8_width ** 2)
        return {key: round(value * 1000, 3) for key, value in result.items()}

    candidates = [pitch for pitch in MESH_PITCHES if pitch >= 2 * m8_pair
                  and pitch <= min(outline["core_width_um"], outline["core_height_um"]) / 3]
    fitting = [pitch for pitch in candidates if sum(drops(pitch).values()) <= budget_mv]
    if not fitting:
        fail("no mesh pitch meets the drop budget")
    pitch = max(fitting)
    detail = drops(pitch)

    # Every row piece must hold a whole M5 pair, or its rails float. The clock gap
    # rows are narrower than the pitch, so one pair is centred on the gap. pdngen
    # puts the first ground strap's centre at the offset from the core edge.
    pair = 2 * m5_width + m5_spacing
    gap = regions["clock_gap"]
    m5_offset = ((gap[0] + gap[2]) / 2 - pair / 2 + m5_width / 2 - args.core_margin) % STRAP_PITCH_UM
    pieces = [[c["box"][0] + HALO_UM, c["box"][2] - HALO_UM] for c in regions["channels"]]
    pieces.append([gap[0] + HALO_UM, gap[2] - HALO_UM])
    for left, right in pieces:
        first = args.core_margin + m5_offset + \
            math.ceil((left - args.core_margin - m5_offset - m5_width / 2) / STRAP_PITCH_UM) * STRAP_PITCH_UM
        if first + pair - m5_width / 2 > right:
            fail(f"no whole M5 pair over the rows from {left:.2f} to {right:.2f} um")

    return {
        "supply_v": SUPPLY_V,
        "block_share_mv": round(BLOCK_DROP_PCT / 100 * SUPPLY_V * 1000, 2),
        "budget_mv": round(budget_mv, 2),
        "estimate_mv": round(sum(detail.values()), 2),
        "estimate_pct": round(sum(detail.values()) / SUPPLY_V / 10, 3),
        "drop_mv": detail,
        "logic_mw": round(logic_mw, 1),
        "macro_mw": 16 * MACRO_MW,
        "current_density_a_per_um2": {"logic": logic_density, "macro": macro_density},
        "sheet_ohm_per_sq": {layer: round(value, 4) for layer, value in sheet.items() if value > 0},
        "via_ohm_per_cut": {layer: round(value, 2) for layer, value in via.items()},
        "rail_pitch_um": RAIL_PITCH_UM,
        "m7_straps": False,
        "straps": {
            "M5": {"width_um": m5_width, "spacing_um": m5_spacing, "pitch_um": STRAP_PITCH_UM,
                   "offset_um": um(m5_offset)},
            "M6": {"width_um": m6_width, "spacing_um": m6_spacing, "pitch_um": STRAP_PITCH_UM,
                   "offset_um": M6_OFFSET_UM},
            "M8": {"width_um": m8_width, "spacing_um": um(m8_spacing), "pitch_um": pitch,
                   "offset_um": M6_OFFSET_UM},
            "M9": {"width_um": STRAPS["M9"][0], "spacing_um": um(pitch / 2 - STRAPS["M9"][0]), "pitch_um": pitch,
                   "offset_um": um(pitch / 4)},
        },
        "stack_pitch_um": STACK_PITCH_UM,
        "cut_pitch_um": CUT_PITCH,
    }


# OUTPUT
def write_outputs(args, plan):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")

    with open(out / "pin_order.txt", "w") as stream:
        stream.write("pin edge index layer x_um y_um\n")
        for pin in plan["pins"]:
            stream.write(f"{pin['pin']} {pin['edge']} {pin['index']} {pin['layer']} {pin['x']:.3f} {pin['y']:.3f}\n")

    grid = plan["power_grid"]
    lines = [
        f"set fp_macro_master {plan['macro_master']}",
        f"set fp_halo {HALO_UM}",
        f"set fp_tap_distance {args.tap_distance}",
        f"set fp_pin_length {args.pin_length}",
        "set fp_macros {",
    ]
    for macro in plan["macros"]:
        lines.append(f"  {{{macro['bank']} {macro['half']}}} {{{macro['box'][0]} {macro['box'][1]} {macro['orient']}}}")
    lines.append("}")
    lines.append("set fp_pins {")
    for pin in plan["pins"]:
        lines.append(f"  {{{pin['pin']}}} {{{pin['layer']} {pin['x']} {pin['y']} {pin['edge']}}}")
    lines.append("}")
    lines.append("set fp_straps {")
    for layer, strap in grid["straps"].items():
        lines.append(f"  {layer} {{{strap['width_um']} {strap['spacing_um']} {strap['pitch_um']} {strap['offset_um']}}}")
    lines.append("}")
    lines.append(f"set fp_rail_pitch {grid['rail_pitch_um']}")
    lines.append(f"set fp_stack_pitch {grid['stack_pitch_um']}")
    lines.append("set fp_cut_pitch {")
    for pair, pitch in grid["cut_pitch_um"].items():
        lines.append(f"  {pair} {pitch}")
    lines.append("}")
    (out / "settings.tcl").write_text("\n".join(lines) + "\n")

    for hook in ("macros", "pins", "tapcell", "pdn"):
        (out / f"{hook}.tcl").write_text(
            f"source {(out / 'settings.tcl').resolve()}\nsource {HERE / (hook + '.tcl')}\n")

    die = plan["die"]
    core = plan["core"]
    with open(out / "floorplan.mk", "w") as stream:
        stream.write(f"export DIE_AREA = {' '.join(str(v) for v in die)}\n")
        stream.write(f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")
        stream.write(f"export MACRO_PLACEMENT_TCL = {(out / 'macros.tcl').resolve()}\n")
        stream.write(f"export IO_CONSTRAINTS = {(out / 'pins.tcl').resolve()}\n")
        stream.write(f"export TAPCELL_TCL = {(out / 'tapcell.tcl').resolve()}\n")
        stream.write(f"export PDN_TCL = {(out / 'pdn.tcl').resolve()}\n")
        stream.write(f"export MACRO_PLACE_HALO = {HALO_UM} {HALO_UM}\n")
        stream.write(f"export MACRO_ROWS_HALO_X = {HALO_UM}\n")
        stream.write(f"export MACRO_ROWS_HALO_Y = {HALO_UM}\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the floorplan of rfc for OpenROAD.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--top", default="rfc")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    parser.add_argument("--lef", action="append", default=[], help="SRAM LEF (default: the platform's fakeram_256x128)")
    parser.add_argument("--platform", default=str(PLATFORM))
    parser.add_argument("--tracks", help="make_tracks script (default: the platform's)")
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--aspect", type=float, default=ASPECT)
    parser.add_argument("--outline", nargs="+", metavar="SIZE", default=list(CORE_UM),
                        help="core width and height in um, fixed at RTL freeze, or 'none'")
    parser.add_argument("--slot", type=float, nargs=2, metavar="UM",
                        help="largest die width and height; the core is the largest that fits")
    parser.add_argument("--channel", type=float, default=CHANNEL_UM)
    parser.add_argument("--clock-gap", type=float, default=CLOCK_GAP_UM)
    parser.add_argument("--east-strip", type=float, default=EAST_STRIP_UM)
    parser.add_argument("--core-margin", type=float, default=CORE_MARGIN_UM)
    parser.add_argument("--tap-distance", type=float, default=TAP_DISTANCE_UM)
    parser.add_argument("--north-extend", type=float, default=0.0,
                        help="how far west of the east strip the north pins may reach, in um")
    parser.add_argument("--pin-layer-h", default="M4", help="pin layer on the west and east edges")
    parser.add_argument("--pin-layer-v", default="M5", help="pin layer on the north and south edges")
    parser.add_argument("--pin-length", type=float, default=0.24)
    args = parser.parse_args()

    platform = Path(args.platform)
    args.tracks = args.tracks or str(platform / "openRoad" / "make_tracks.tcl")
    args.rcx_rules = str(platform / "rcx_patterns.rules")
    args.setrc = str(platform / "setRC.tcl")
    if not 10.0 <= args.channel <= 14.0:
        fail("the bank channel must be 10 to 14 um")

    library = {"grid": 0.001, "sites": {}, "layers": {}, "macros": {}, "tracks": {}}
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [Path(path) for path in args.lef] or [platform / "lef" / "fakeram_256x128.lef"]
    for path in lefs:
        read_lef(path, library)
    library["tracks"] = read_tracks(args.tracks)

    ports, counts = read_netlist(args.netlist, args.top)

    outline, macros, macro_master = size_outline(args, library, counts)
    margin = args.core_margin
    core = [um(margin), um(margin), um(margin + outline["core_width_um"]), um(margin + outline["core_height_um"])]
    die = [0.0, 0.0, um(core[2] + margin), um(core[3] + margin)]
    if args.slot and (die[2] > args.slot[0] + 1e-6 or die[3] > args.slot[1] + 1e-6):
        fail(f"die {die[2]} x {die[3]} um does not fit the slot {args.slot[0]} x {args.slot[1]} um")
    placed, regions = place_macros(args, library, outline, macros, macro_master)
    pins = place_pins(args, library, outline, regions, ports)
    grid = derive_grid(args, library, outline, regions, macro_master)

    plan = {
        "top": args.top,
        "provisional": outline["source"] == "utilization",
        "outline": outline,
        "die": die,
        "core": core,
        "site": list(library["sites"][args.site]),
        "halo_um": HALO_UM,
        "macro_master": macro_master,
        "macros": placed,
        "regions": regions,
        "pins": pins,
        "power_grid": grid,
        "signal_layers": ["M1", "M7"],
        "power_only_layers": ["M8", "M9"],
    }
    write_outputs(args, plan)
    print(f"floorplan: die {die[2]} x {die[3]} um, core {outline['core_width_um']} x {outline['core_height_um']} um, "
          f"utilization {outline['utilization']:.3f}, aspect {outline['aspect']}, "
          f"east strip {regions['east_strip_width_um']} um, band {regions['band_height_um']} um, "
          f"straps M5/M6 {grid['straps']['M5']['pitch_um']} um, M8/M9 {grid['straps']['M9']['pitch_um']} um, "
          f"drop estimate {grid['estimate_mv']} mV")


if __name__ == "__main__":
    main()
