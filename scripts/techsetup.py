#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HERE = Path(__file__).resolve().parent / "techsetup"

PRIMARY_VT = "L"
REPAIR_VT = "SL"

# The clock tree takes the SLVT flavour. With the SRAM clock pins on the register tree, an LVT tree reached
# about 370 ps of insertion against the 350 ps cap, and the SLVT one about 305 ps.
CLOCK_VT = "SL"

# Cells that the kit bars but the design places by name. They stay barred, so that synthesis infers none and
# repair neither resizes nor adds them.
PLACED_BY_NAME = {
    "ICGx1_ASAP7_75t_L": "the clock gate that the RTL instantiates in its clock gate module; a resized or added "
                         "gate would move the balance points of the tree",
    "SDFHx1_ASAP7_75t_L": "the scan flop that the floorplan stage swaps in for every flop",
    f"ICGx8DC_ASAP7_75t_{CLOCK_VT}": "the macro clock gate of each bank, into which the clock tree stage turns the "
                                    "RTL's gate so that it drives both macro clock pins of the bank without a buffer",
}
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
RC_TOLERANCE = 0.05
MARGIN_TOLERANCE_PS = 25
GRT_TOLERANCE_PS = 30
SLVT_LIMIT = 0.25

PATTERN_SIZE_UM = 40.0
PATTERN_SEED = 7

# Setup slack (ps) that each stage is expected to lose before the routed, extracted result. Each is the middle
# of the range of losses over the routed layouts margin-2 and margin-4 to margin-10 (flow notes, Stage margins):
# placement 44.6 to 99.6, tree 1.4 to 27.3, global route -38.6 to -0.5. Global routes estimate long nets slower
# than they are routed, so that stage gains slack at extraction and its margin is negative. The flow's repair
# after global routing still aims at 0, since a negative repair margin ends the repair early.
SETUP_MARGIN_PS = {"place": 72, "cts": 14, "grt": -20}
HOLD_MARGIN_PS = 10

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


class KitError(Exception):
    pass


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# KIT FILES

def kit_files(platform):
    files = {
        "config": platform / "config.mk",
        "tech_lef": platform / "lef" / "asap7_tech_1x_201209.lef",
        "set_rc": platform / "setRC.tcl",
        "rcx_rules": platform / "rcx_patterns.rules",
    }
    for vt in (PRIMARY_VT, REPAIR_VT):
        files[f"cell_lef_{vt}"] = platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        for group in LIBRARY_GROUPS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise KitError(f"expected one SS Liberty file for {group} {vt}VT, found {len(found)}")
            files[f"liberty_{group}_{vt}"] = found[0]
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        raise KitError("kit files missing: " + ", ".join(missing))
    return files


def make_list(config, name, vt):
    """Words of a make variable of the kit's config.mk, with the threshold tag filled in."""
    joined = config.replace("\\\n", " ")
    words = []
    for operator, value in re.findall(rf"^\s*(?:export\s+)?{name}\s*(\+=|\?=|:=|=)(.*)$", joined, re.M):
        if operator == "+=":
            words += value.split()
        elif operator != "?=" or not words:
            words = value.split()
    return [word.replace("$(PRIMARY_VT_TAG)", vt) for word in words]


# TECHNOLOGY LEF

def routing_layers(text):
    layers = []
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING", body, re.M):
            continue
        body = re.sub(r"#.*", "", body)
        direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)[1]
        pitch = [float(value) for value in re.search(r"^\s*PITCH ([\d. ]+);", body, re.M)[1].split()]
        width = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)[1])
        first_last = re.search(r"PITCH ([\d.]+) FIRSTLASTPITCH ([\d.]+)", body)
        if first_last:
            pitch = [float(first_last[1])]
        preferred = pitch[0] if len(pitch) == 1 else pitch[1 if direction == "HORIZONTAL" else 0]
        layers.append({"name": name, "direction": direction, "pitch": preferred, "width": width,
                       "first_last_pitch": float(first_last[2]) if first_last else None})
    return layers


def site_size(cell_lef):
    found = re.search(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", cell_lef, re.M | re.S)
    return found[1], float(found[2]), float(found[3])


# TRACKS

def round_um(value):
    return round(value, 4)


def derive_tracks(layers, row_height):
    """Preferred tracks carry a wire centred half its width off the grid origin. A layer whose first and last
    tracks in a row are set apart (M2 beside the rails) repeats its pattern every row. The other direction uses
    the nearest lower crossing layer with an even grid, or else the layer's own."""
    tracks = {}
    for layer in layers:
        name = layer["name"]
        if layer["first_last_pitch"]:
            edge = layer["first_last_pitch"]
            count = round((row_height - 2 * edge) / layer["pitch"]) + 1
            offsets = [round_um(edge + step * layer["pitch"]) for step in range(count)] + [row_height]
            preferred = [(offset, row_height) for offset in offsets]
        else:
            preferred = [(round_um(layer["width"] / 2), layer["pitch"])]
        tracks[name] = {"direction": layer["direction"], "preferred": preferred}
    for index, layer in enumerate(layers):
        other = None
        for below in reversed(layers[:index]):
            if below["direction"] != layer["direction"] and len(tracks[below["name"]]["preferred"]) == 1:
                other = tracks[below["name"]]["preferred"][0]
                break
        if other is None:
            other = (round_um(layer["width"] / 2), layer["pitch"]) if not layer["first_last_pitch"] else None
        tracks[layer["name"]]["crossing"] = other
    return tracks


def tracks_tcl(tracks):
    lines = []
    for name, track in reversed(list(tracks.items())):
        crossing = track["crossing"]
        for offset, pitch in track["preferred"]:
            if track["direction"] == "HORIZONTAL":
                x_offset, x_pitch = crossing
                y_offset, y_pitch = offset, pitch
            else:
                x_offset, x_pitch = offset, pitch
                y_offset, y_pitch = crossing
            lines.append(f"make_tracks {name} -x_offset {x_offset:g} -x_pitch {x_pitch:g} "
                         f"-y_offset {y_offset:g} -y_pitch {y_pitch:g}")
    return "\n".join(lines) + "\n"


def kit_tracks(platform):
    """The kit's own make_tracks, for comparison only."""
    path = platform / "openRoad" / "make_tracks.tcl"
    if not path.is_file():
        return {}
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks":
            values = dict(zip((word.lstrip("-") for word in words[2::2]), map(float, words[3::2])))
            found.setdefault(words[1], []).append(values)
    return found


# CELLS

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        heads = list(re.finditer(r"^\s*cell \(\"?(\w+)\"?\) \{", text, re.M))
        for number, head in enumerate(heads):
            body = text[head.end():heads[number + 1].start() if number + 1 < len(heads) else len(text)]
            pins = re.findall(r"^\s*pin \(\"?(\w+)\"?\)", body, re.M)
            flop = re.search(r"^\s*ff \(", body, re.M)
            clocked = re.search(r'clocked_on : "([^"]+)"', body)
            cells[head[1]] = {
                "file": Path(path).name,
                "pins": pins,
                "flop": bool(flop),
                "latch": bool(re.search(r"^\s*latch \(", body, re.M)),
                "edge": "fall" if clocked and clocked[1].startswith("!") else "rise",
                "asynchronous": bool(flop and re.search(r"^\s*(clear|preset) :", body, re.M)),
                "scan": "SE" in pins and "SI" in pins,
                "buffer": bool(re.search(r'function : "\(?A\)?"', body)) and len(pins) == 2,
            }
    return cells


def lef_classes(text):
    return dict(re.findall(r"^MACRO (\S+)\s*\n\s*CLASS ([A-Z ]+?)\s*;", text, re.M))


def glob_match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*").replace("?", "."), name) is not None


def barred(patterns, name):
    return any(glob_match(pattern, name) for pattern in patterns)


def vt_of(name):
    return name.rsplit("_", 1)[-1]


def choose_cells(cells, classes, config):
    kit_dont_use = make_list(config, "DONT_USE_CELLS", PRIMARY_VT)
    if not kit_dont_use:
        raise KitError("config.mk sets no DONT_USE_CELLS")
    rules = []

    # A flop without a scan twin of the same edge and output pin can't be swapped for scan, and the design's
    # resets are synchronous, so a flop with a clear or preset has no use either.
    twins = {(cell["edge"], tuple(pin for pin in cell["pins"] if pin in ("Q", "QN")))
             for cell in cells.values() if cell["flop"] and cell["scan"]}
    for name, cell in sorted(cells.items()):
        if not cell["flop"] or cell["scan"] or vt_of(name) != PRIMARY_VT:
            continue
        outputs = tuple(pin for pin in cell["pins"] if pin in ("Q", "QN"))
        if cell["asynchronous"]:
            rules.append((name.rsplit("_", 1)[0] + "_*", "asynchronous clear or preset, no scan twin"))
        elif (cell["edge"], outputs) not in twins:
            rules.append((name.rsplit("_", 1)[0] + "_*", f"no scan twin with output {'/'.join(outputs)}"))
    latches = sorted({re.match(r"(\w+?)x\d", name)[1] + "x*_ASAP7_75t_*" for name, cell in cells.items() if cell["latch"]})
    rules += [(pattern, "the design holds no latch, so an inferred one must stop synthesis") for pattern in latches]

    dont_use = kit_dont_use + [pattern for pattern, _ in rules if pattern not in kit_dont_use]
    for pattern, _ in rules:
        if not any(glob_match(pattern, name) for name in cells):
            raise KitError(f"dont-use pattern {pattern} matches no cell of the kit")
    synthesis_only = [f"*_ASAP7_75t_{REPAIR_VT}"]

    primary = {name: cell for name, cell in cells.items() if vt_of(name) == PRIMARY_VT}

    for name in PLACED_BY_NAME:
        if name not in cells or not barred(kit_dont_use, name):
            raise KitError(f"{name} is placed by name but is missing from the Liberty or not barred by the kit")

    # The f buffers carry about twice the input capacitance for their drive, which a tree level pays for.
    clock_flavour = {name: cell for name, cell in cells.items() if vt_of(name) == CLOCK_VT}
    clock_buffers = sorted((name for name, cell in clock_flavour.items()
                            if cell["buffer"] and re.fullmatch(r"BUFx(\d+)_ASAP7_75t_\w+", name)
                            and 4 <= int(re.fullmatch(r"BUFx(\d+)_.*", name)[1]) <= 12
                            and not barred(dont_use, name)),
                           key=lambda name: int(re.search(r"x(\d+)", name)[1]))

    hold_buffers = make_list(config, "HOLD_BUF_CELL", PRIMARY_VT)
    fillers = [word + PRIMARY_VT for word in make_list(config, "FILL_CELLS_T", PRIMARY_VT)]
    fillers = [name for name in fillers if classes.get(name, "").startswith("CORE SPACER")]
    taps = [name for name in make_list(config, "TAP_CELL_NAME", PRIMARY_VT) if name in classes]
    for name in hold_buffers + clock_buffers:
        if name not in cells or barred(dont_use, name):
            raise KitError(f"{name} is missing from the Liberty or barred")
    if not clock_buffers or not hold_buffers or not fillers or not taps:
        raise KitError("an empty cell list: clock buffers, hold buffers, fillers or taps")
    return {
        "dont_use": dont_use,
        "dont_use_rules": [{"pattern": pattern, "reason": reason} for pattern, reason in rules],
        "dont_use_kit": kit_dont_use,
        "placed_by_name": [{"cell": name, "reason": reason} for name, reason in PLACED_BY_NAME.items()],
        "dont_use_synthesis": dont_use + synthesis_only,
        "clock_buffers": clock_buffers,
        "hold_buffers": hold_buffers,
        "fillers": fillers,
        "tap": taps[0],
    }


# RESISTANCE AND CAPACITANCE

def pattern_occupancy():
    """Share of tracks that the extraction pattern fills on each layer, with where the values came from."""
    data = json.loads((HERE / "occupancy.json").read_text())
    return data["layers"], data["source"]


def pattern_def(layers, tracks, size_um, occupancy, seed):
    """Parallel straight wires on every routing layer, each track taken at random with the layer's occupancy.
    Wires within 2 um of the edge see fewer neighbours and are named apart, so that they are left out."""
    generator = random.Random(seed)
    dbu = 1000
    size = round(size_um * dbu)
    margin = 500
    inner = (2000, size - 2000)
    nets = []
    for layer in layers:
        name = layer["name"]
        share = occupancy.get(name, 0.0)
        if share <= 0:
            continue
        positions = set()
        for offset, pitch in tracks[name]["preferred"]:
            position = offset
            while position * dbu < size - margin:
                if position * dbu > margin:
                    positions.add(round(position * dbu))
                position += pitch
        for number, position in enumerate(sorted(positions)):
            if generator.random() >= share:
                continue
            if layer["direction"] == "HORIZONTAL":
                points = f"( {margin} {position} ) ( {size - margin} * )"
            else:
                points = f"( {position} {margin} ) ( * {size - margin} )"
            kind = "w" if inner[0] <= position <= inner[1] else "e"
            nets.append(f"- {kind}_{name}_{number} + ROUTED {name} {points} ;")
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rc_pattern ;",
             f"UNITS DISTANCE MICRONS {dbu} ;", f"DIEAREA ( 0 0 ) ( {size} {size} ) ;", f"NETS {len(nets)} ;"]
    return "\n".join(lines + nets + ["END NETS", "END DESIGN", ""])


def layer_rc(openroad, work, lefs, def_file, rules, threads, prefix=""):
    """Per-layer extracted resistance and capacitance per micron of wire, from one openroad run."""
    work.mkdir(parents=True, exist_ok=True)
    table = work / "layer_rc.csv"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, LEF_FILES=" ".join(str(lef) for lef in lefs), DEF_FILE=str(def_file),
                       RCX_RULES=str(rules), OUT_CSV=str(table), NET_PREFIX=prefix)
    command = [openroad, "-no_init", "-exit", "-threads", str(threads), str(HERE / "layer_rc.tcl")]
    run = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True, timeout=3600)
    (work / "layer_rc.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not table.is_file():
        raise KitError(f"extraction failed (exit {run.returncode}), see {work / 'layer_rc.log'}")
    per_um = {}
    for row in table.read_text().splitlines()[1:]:
        layer, segments, length, resistance, capacitance = row.split(",")
        length = float(length)
        per_um[layer] = {"ohm_per_um": float(resistance) / length, "ff_per_um": float(capacitance) / length,
                         "segments": int(segments), "length_um": length}
    return per_um, command


def extract_pattern(openroad, work, tech_lef, rules, layers, tracks, occupancy, threads):
    work.mkdir(parents=True, exist_ok=True)
    (work / "rc_pattern.def").write_text(pattern_def(layers, tracks, PATTERN_SIZE_UM, occupancy, PATTERN_SEED))
    return layer_rc(openroad, work, [tech_lef], work / "rc_pattern.def", rules, threads, prefix="w_")


def kit_rc(path):
    layers, vias, wires = {}, {}, {}
    for line in read_text(path).splitlines():
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        flags = [word for word in words[1:] if word in ("-signal", "-clock", "-data")]
        rest = [word for word in words[1:] if word not in flags]
        options = dict(zip(rest[0::2], rest[1::2]))
        if "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        else:
            wires[" ".join(flags)] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, vias, wires


def rc_tcl(per_um, vias):
    # Liberty units of the kit: kohm and fF, per micron.
    lines = []
    for layer, values in per_um.items():
        lines.append(f"set_layer_rc -layer {layer} -resistance {values['ohm_per_um'] / 1e3:.5e} "
                     f"-capacitance {values['ff_per_um']:.5e}")
    for via, resistance in vias.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.5e}")

    def wire(layer):
        return per_um[layer]["ohm_per_um"] / 1e3, per_um[layer]["ff_per_um"]

    # Placement estimates: signal wires as the middle of the lower stack, clock wires as the tree's leaf layers.
    signal_h, signal_v = wire("M4"), wire("M3")
    clock_h, clock_v = wire("M4"), wire("M5")
    lines.append(f"set_wire_rc -signal -h_resistance {signal_h[0]:.5e} -h_capacitance {signal_h[1]:.5e} "
                 f"-v_resistance {signal_v[0]:.5e} -v_capacitance {signal_v[1]:.5e}")
    lines.append(f"set_wire_rc -clock -h_resistance {clock_h[0]:.5e} -h_capacitance {clock_h[1]:.5e} "
                 f"-v_resistance {clock_v[0]:.5e} -v_capacitance {clock_v[1]:.5e}")
    return "\n".join(lines) + "\n", {"signal": {"h": "M4", "v": "M3"}, "clock": {"h": "M4", "v": "M5"}}


# MARGINS

def margins_tcl():
    lines = [f"set setup_margin_{stage} {value}" for stage, value in SETUP_MARGIN_PS.items()]
    lines.append(f"set hold_margin {HOLD_MARGIN_PS}")
    return "\n".join(lines) + "\n"


# OUTPUT

def write_outputs(out, platform, openroad, threads):
    for stale in ("record.json", "techsetup.mk", "tracks.tcl", "rc.tcl", "margins.tcl", "margins.json"):
        (out / stale).unlink(missing_ok=True)
    files = kit_files(platform)
    config = read_text(files["config"])
    tech = read_text(files["tech_lef"])
    cell_lef = read_text(files[f"cell_lef_{PRIMARY_VT}"])

    layers = routing_layers(tech)
    site, site_width, row_height = site_size(cell_lef)
    tracks = derive_tracks(layers, row_height)
    kit_track_lines = kit_tracks(platform)

    libraries = [files[key] for key in files if key.startswith("liberty_")]
    cells = liberty_cells(libraries)
    classes = lef_classes(cell_lef)
    chosen = choose_cells(cells, classes, config)

    occupancy, occupancy_source = pattern_occupancy()
    per_um, command = extract_pattern(openroad, out / "rc_pattern", files["tech_lef"], files["rcx_rules"],
                                      layers, tracks, occupancy, threads)
    wanted = [layer["name"] for layer in layers if occupancy.get(layer["name"], 0) > 0]
    lacking = [layer for layer in wanted if layer not in per_um]
    if lacking:
        raise KitError(f"the pattern gave no wire on {', '.join(lacking)}")
    kit_layers, kit_vias, kit_wires = kit_rc(files["set_rc"])
    kit_wires = {flags: {"kohm_per_um": values[0], "ff_per_um": values[1]} for flags, values in kit_wires.items()}
    if not kit_vias:
        raise KitError("setRC.tcl gives no via resistance")
    rc_text, estimate_layers = rc_tcl(per_um, kit_vias)

    outputs = {
        "tracks.tcl": (tracks_tcl(tracks), ["tech_lef", f"cell_lef_{PRIMARY_VT}"]),
        "rc.tcl": (rc_text, ["tech_lef", "rcx_rules", "set_rc", "scripts/techsetup/occupancy.json"]),
        "dont_use.txt": ("\n".join(chosen["dont_use"]) + "\n", ["config"] + [key for key in files if key.startswith("liberty_")]),
        "dont_use_synthesis.txt": ("\n".join(chosen["dont_use_synthesis"]) + "\n", ["config"]),
        "clock_buffers.txt": ("\n".join(chosen["clock_buffers"]) + "\n", [f"liberty_INVBUF_{CLOCK_VT}", "config"]),
        "hold_buffers.txt": ("\n".join(chosen["hold_buffers"]) + "\n", ["config", f"liberty_INVBUF_{PRIMARY_VT}"]),
        "fillers.txt": ("\n".join(chosen["fillers"]) + "\n", ["config", f"cell_lef_{PRIMARY_VT}"]),
        "margins.tcl": (margins_tcl(), ["judgement in scripts/techsetup.py"]),
    }
    make = [
        f"export MAKE_TRACKS = {out / 'tracks.tcl'}",
        f"export SET_RC_TCL = {out / 'rc.tcl'}",
        f"export DONT_USE_CELLS = {' '.join(chosen['dont_use'])}",
        f"export TECH_SYNTH_DONT_USE = {' '.join(chosen['dont_use_synthesis'])}",
        f"export CTS_BUF_LIST = {' '.join(chosen['clock_buffers'])}",
        f"export HOLD_BUF_CELL = {chosen['hold_buffers'][0]}",
        f"export FILL_CELLS = {' '.join(chosen['fillers'])}",
        f"export TAP_CELL_NAME = {chosen['tap']}",
        f"export TECH_MARGINS_TCL = {out / 'margins.tcl'}",
    ]
    outputs["techsetup.mk"] = ("\n".join(make) + "\n", ["config"])
    margins = {"unit": "ps", "status": "fitted to the routed layout of the frozen design",
               "setup": SETUP_MARGIN_PS, "hold": HOLD_MARGIN_PS,
               "meaning": "expected setup slack lost from the end of the stage to the routed, extracted result"}
    outputs["margins.json"] = (json.dumps(margins, indent=2) + "\n", ["judgement in scripts/techsetup.py"])

    out.mkdir(parents=True, exist_ok=True)
    for name, (text, _) in outputs.items():
        (out / name).write_text(text)

    track_record = {}
    for name, track in tracks.items():
        mine = [{"offset": offset, "pitch": pitch} for offset, pitch in track["preferred"]]
        theirs = kit_track_lines.get(name, [])
        axis = "y" if track["direction"] == "HORIZONTAL" else "x"
        kit_preferred = sorted((round_um(values[f"{axis}_offset"]), round_um(values[f"{axis}_pitch"])) for values in theirs)
        track_record[name] = {"direction": track["direction"], "preferred": mine,
                              "crossing": dict(zip(("offset", "pitch"), track["crossing"])),
                              "same_as_kit": kit_preferred == sorted(track["preferred"])}
    rc_record = {}
    for layer, values in per_um.items():
        entry = dict(values)
        if layer in kit_layers:
            kit_r, kit_c = kit_layers[layer]
            entry["kit_ohm_per_um"] = kit_r * 1e3
            entry["kit_ff_per_um"] = kit_c
        entry["occupancy"] = occupancy[layer]
        rc_record[layer] = entry
    record = {
        "generator": "scripts/techsetup.py",
        "platform": str(platform),
        "site": {"name": site, "width_um": site_width, "height_um": row_height},
        "inputs": {key: {"path": str(path), "sha256": digest(path), "bytes": path.stat().st_size}
                   for key, path in files.items()} | {"scripts/techsetup/occupancy.json": {
                       "path": str(HERE / "occupancy.json"), "sha256": digest(HERE / "occupancy.json")}},
        "outputs": {name: {"sha256": hashlib.sha256(text.encode()).hexdigest(), "from": sources}
                    for name, (text, sources) in outputs.items()},
        "tracks": {"method": "tech LEF pitch and width, M2 row pattern from LEF58_PITCH FIRSTLASTPITCH and the "
                             "site height; the kit's make_tracks.tcl is read for comparison only",
                   "layers": track_record},
        "cells": chosen | {"vt_policy": f"{PRIMARY_VT}VT everywhere; {REPAIR_VT}VT barred in synthesis and allowed "
                                          "in timing repair only (at most 25% of cells, counted after each stage); "
                                          f"clock buffers {CLOCK_VT}VT (insertion cap with the SRAM clock pins on "
                                          "the register tree)"},
        "rc": {"method": "OpenRCX extraction, with the kit's rules, of a test pattern of straight wires at minimum "
                         "width on every routing layer; per-unit-length values are the extracted resistance and total "
                         "capacitance (ground and coupling) over wire length, inner wires only",
               "units": {"set_layer_rc": "kohm/um, fF/um", "record": "ohm/um, fF/um"},
               "pattern": {"size_um": PATTERN_SIZE_UM, "seed": PATTERN_SEED, "occupancy": occupancy,
                           "occupancy_source": occupancy_source, "command": " ".join(command)},
               "layers": rc_record, "vias_kohm": kit_vias, "estimates": estimate_layers, "kit_wire_rc": kit_wires,
               "status": "pattern values; to be held within 5% of the routed extraction on M2 to M7"},
        "margins": margins,
    }
    (out / "record.json").write_text(json.dumps(record, indent=2) + "\n")
    return record


# CORRELATION

def def_summary(def_file):
    """Die area in square microns and the masters that the DEF places."""
    masters = set()
    area = None
    units = 1000
    in_components = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                area = (max(xs) - min(xs)) * (max(ys) - min(ys)) / units ** 2
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return area, masters


def measure_layout(out, platform, files, openroad, threads, def_file, extra_lefs):
    """Extract a routed DEF as sign-off does and return its die area and per-layer values."""
    area, masters = def_summary(def_file)
    shipped = set((platform / "lef").glob("*.lef"))
    flavours = {match[1] for master in masters if (match := re.search(r"_ASAP7_75t_(\w+)$", master))}
    cell_lefs = sorted({platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours} & shipped)
    macro_lefs = sorted({platform / "lef" / f"{master}.lef" for master in masters} & shipped)
    lefs = [files["tech_lef"]] + cell_lefs + macro_lefs + extra_lefs
    measured, command = layer_rc(openroad, out / "correlation", lefs, def_file, files["rcx_rules"], threads)
    return area, measured, command


def calibrate(out, platform, openroad, threads, def_file, extra_lefs):
    """Fit each signal layer's pattern occupancy so that the pattern's capacitance meets the routed layout's."""
    files = kit_files(platform)
    _, measured, _ = measure_layout(out, platform, files, openroad, threads, def_file, extra_lefs)
    source = f"fitted to the extraction of {def_file} (sha256 {digest(def_file)[:12]})"
    return fit_occupancy(out, files, openroad, threads, measured, source)


def fit_occupancy(out, files, openroad, threads, measured, source):
    layers = routing_layers(read_text(files["tech_lef"]))
    tracks = derive_tracks(layers, site_size(read_text(files[f"cell_lef_{PRIMARY_VT}"]))[2])
    occupancy, _ = pattern_occupancy()
    occupancy = dict(occupancy)
    fitted = [layer for layer in SIGNAL_LAYERS if layer in measured]

    # Capacitance rises almost linearly with occupancy. The slope comes from two uniform patterns, which carry
    # the neighbouring layers' share too. Each step moves every layer at once, damped, because a layer's
    # capacitance also follows the layers above and below and a full step oscillates.
    runs = {}
    for share in (0.3, 0.7):
        runs[share], _ = extract_pattern(openroad, out / "calibration", files["tech_lef"], files["rcx_rules"],
                                         layers, tracks, {layer: share for layer in occupancy}, threads)
    slope = {layer: (runs[0.7][layer]["ff_per_um"] - runs[0.3][layer]["ff_per_um"]) / 0.4 for layer in fitted}
    for step in range(10):
        pattern, _ = extract_pattern(openroad, out / "calibration", files["tech_lef"], files["rcx_rules"],
                                     layers, tracks, occupancy, threads)
        errors = {layer: pattern[layer]["ff_per_um"] / measured[layer]["ff_per_um"] - 1 for layer in fitted}
        print(f"step {step}: " + " ".join(f"{layer} {occupancy[layer]:.3f} {100 * errors[layer]:+.1f}%" for layer in fitted))
        best = dict(occupancy)
        if all(abs(error) < 0.005 for error in errors.values()):
            break
        for layer in fitted:
            shift = (measured[layer]["ff_per_um"] - pattern[layer]["ff_per_um"]) / slope[layer]
            occupancy[layer] = round(min(0.95, max(0.02, occupancy[layer] + 0.6 * shift)), 4)
    result = {"source": source, "layers": best, "errors": errors}
    (out / "occupancy_fitted.json").write_text(json.dumps(result, indent=2) + "\n")
    print(f"techsetup: wrote {out / 'occupancy_fitted.json'}")
    return 0 if all(abs(error) < RC_TOLERANCE for error in errors.values()) else 1


def listed_figures(names):
    """LAYER:QUANTITY names of figures whose miss is listed apart, such as M4:capacitance."""
    figures = set()
    for name in names:
        layer, _, quantity = name.partition(":")
        if layer not in SIGNAL_LAYERS or quantity not in ("resistance", "capacitance"):
            raise KitError(f"no correlation figure {name}: give LAYER:resistance or LAYER:capacitance, M2 to M7")
        figures.add((layer, quantity))
    return figures


def correlate(out, platform, openroad, threads, def_file, extra_lefs, listed):
    if not (out / "record.json").is_file():
        raise KitError(f"no record.json in {out}: generate the set-up first")
    record = json.loads((out / "record.json").read_text())
    files = kit_files(platform)
    area, measured, command = measure_layout(out, platform, files, openroad, threads, def_file, extra_lefs)
    pitches = {layer["name"]: layer["pitch"] for layer in routing_layers(read_text(files["tech_lef"]))}


    rows = {}
    failed = []
    counted = []
    for layer in SIGNAL_LAYERS:
        used = record["rc"]["layers"][layer]
        if layer not in measured:
            failed.append(f"{layer}: no routed wire")
            counted.append(failed[-1])
            continue
        found = measured[layer]
        row = {"used_ohm_per_um": used["ohm_per_um"], "used_ff_per_um": used["ff_per_um"],
               "extracted_ohm_per_um": found["ohm_per_um"], "extracted_ff_per_um": found["ff_per_um"],
               "length_um": found["length_um"], "segments": found["segments"],
               "occupancy": found["length_um"] * pitches[layer] / area if area else None}
        for key, name in (("ohm_per_um", "resistance"), ("ff_per_um", "capacitance")):
            error = used[key] / found[key] - 1
            row[f"{name}_error"] = error
            if abs(error) > RC_TOLERANCE:
                failed.append(f"{layer} {name} {100 * error:+.1f}%")
                if (layer, name) not in listed:
                    counted.append(failed[-1])
        rows[layer] = row
    result = {"def": str(def_file), "def_sha256": digest(def_file), "command": " ".join(command),
              "tolerance": RC_TOLERANCE, "set_up": record["outputs"]["rc.tcl"]["sha256"],
              "layers": rows, "failed": failed, "passed": not failed}
    (out / "correlation.json").write_text(json.dumps(result, indent=2) + "\n")
    print("layer  R used  R extracted  error   C used  C extracted  error  die share")
    for layer, row in rows.items():
        occupancy = f"{row['occupancy']:.2f}" if row["occupancy"] is not None else "-"
        print(f"{layer:5} {row['used_ohm_per_um']:7.2f} {row['extracted_ohm_per_um']:12.2f} "
              f"{100 * row['resistance_error']:+6.1f}% {row['used_ff_per_um']:8.4f} {row['extracted_ff_per_um']:12.4f} "
              f"{100 * row['capacitance_error']:+6.1f}% {occupancy:>10}")
    for line in failed:
        apart = "" if line in counted else " (listed apart)"
        print(f"techsetup: RC correlation fails on {line}{apart}", file=sys.stderr)
    return 0 if not counted else 1


def judge_listed(out, def_file, listed):
    """The listed figures alone, from the correlation record of def_file."""
    if not listed:
        raise KitError("--judge-listed needs at least one --listed figure")
    path = out / "correlation.json"
    if not path.is_file():
        raise KitError(f"no {path}: run the correlation first")
    result = json.loads(path.read_text())
    if result.get("def_sha256") != digest(def_file):
        raise KitError(f"{path} is not from {def_file}")
    failed = []
    for layer, quantity in sorted(listed):
        row = result["layers"].get(layer)
        if row is None or f"{quantity}_error" not in row:
            raise KitError(f"{path} has no {quantity} of {layer}")
        error = row[f"{quantity}_error"]
        print(f"{layer} {quantity} {100 * error:+.1f}% against {100 * result['tolerance']:.0f}%")
        if abs(error) > result["tolerance"]:
            failed.append(f"{layer} {quantity} {100 * error:+.1f}%")
    for line in failed:
        print(f"techsetup: RC correlation fails on {line}", file=sys.stderr)
    return 0 if not failed else 1


def check_stages(out, slacks, routed, grt_listed):
    """Each stage's setup WNS less its margin against the routed, extracted WNS, all in ps."""
    margins = json.loads((out / "margins.json").read_text())["setup"]
    rows = {}
    failed = []
    for stage, margin in margins.items():
        if stage not in slacks:
            failed.append(f"{stage}: no slack given")
            continue
        predicted = slacks[stage] - margin
        rows[stage] = {"wns_ps": slacks[stage], "margin_ps": margin, "predicted_ps": predicted,
                       "error_ps": predicted - routed}
        if abs(predicted - routed) > MARGIN_TOLERANCE_PS:
            failed.append(f"{stage}: {slacks[stage]:g} - {margin:g} = {predicted:g} ps against {routed:g} ps routed")
    counted = list(failed)
    if "grt" in slacks and abs(slacks["grt"] - routed) > GRT_TOLERANCE_PS:
        failed.append(f"grt: WNS {slacks['grt']:g} ps is more than {GRT_TOLERANCE_PS} ps from {routed:g} ps routed")
        if not grt_listed:
            counted.append(failed[-1])
    result = {"routed_wns_ps": routed, "stages": rows, "tolerance_ps": MARGIN_TOLERANCE_PS,
              "grt_tolerance_ps": GRT_TOLERANCE_PS, "failed": failed, "passed": not failed}
    (out / "stage_check.json").write_text(json.dumps(result, indent=2) + "\n")
    for stage, row in rows.items():
        print(f"{stage:6} WNS {row['wns_ps']:8.1f}  margin {row['margin_ps']:5.1f}  predicted {row['predicted_ps']:8.1f}"
              f"  routed {routed:8.1f}  error {row['error_ps']:+6.1f} ps")
    for line in failed:
        apart = "" if line in counted else " (listed apart)"
        print(f"techsetup: stage margin fails on {line}{apart}", file=sys.stderr)
    return 0 if not counted else 1


def vt_share(def_file):
    """Share of standard cells in each threshold flavour, physical-only cells left out."""
    counts = {}
    in_components = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                found = re.search(r"_ASAP7_75t_(\w+)$", master)
                if found and not re.match(r"(TAPCELL|FILLER|DECAP)", master):
                    counts[found[1]] = counts.get(found[1], 0) + 1
    total = sum(counts.values())
    if not total:
        print(f"techsetup: no standard cell in {def_file}", file=sys.stderr)
        return 1
    for flavour, count in sorted(counts.items()):
        print(f"{flavour:4} {count:7d} {100 * count / total:5.1f}%")
    share = counts.get(REPAIR_VT, 0) / total
    if share > SLVT_LIMIT:
        print(f"techsetup: {REPAIR_VT}VT holds {100 * share:.1f}% of {total} cells, over {100 * SLVT_LIMIT:.0f}%",
              file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Generate the technology set-up from the installed ASAP7 platform.")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--platform", type=Path,
                        default=Path(flow_home) / "platforms" / "asap7" if flow_home else None)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "tech")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--correlate", type=Path, metavar="ROUTED_DEF",
                        help="compare the generated RC with the extraction of a routed layout instead")
    parser.add_argument("--calibrate", type=Path, metavar="ROUTED_DEF",
                        help="fit the pattern occupancy to the extraction of a routed layout")
    parser.add_argument("--listed", action="append", default=[], metavar="LAYER:QUANTITY",
                        help="a figure whose miss is listed apart: --correlate records it but leaves it out of "
                             "its status, and --judge-listed judges it alone")
    parser.add_argument("--judge-listed", type=Path, metavar="ROUTED_DEF",
                        help="judge the --listed figures of the correlation record of a routed layout")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="more LEF files for a routed DEF")
    parser.add_argument("--vt-share", type=Path, metavar="LAYOUT_DEF",
                        help="count the standard cells of a layout by threshold flavour against the SLVT cap")
    parser.add_argument("--check-stages", metavar="STAGE=PS,...",
                        help="setup WNS after place, cts and grt, to hold against --routed with the margins")
    parser.add_argument("--grt-listed", action="store_true",
                        help="record the global-route WNS against --routed but leave it out of the status")
    parser.add_argument("--routed", type=float, metavar="PS", help="setup WNS of the routed, extracted layout")
    arguments = parser.parse_args()
    if arguments.vt_share:
        return vt_share(arguments.vt_share)
    try:
        listed = listed_figures(arguments.listed)
        if arguments.judge_listed:
            return judge_listed(arguments.out.resolve(), arguments.judge_listed.resolve(), listed)
    except KitError as error:
        print(f"techsetup: {error}", file=sys.stderr)
        return 1
    if arguments.check_stages:
        if arguments.routed is None:
            parser.error("--check-stages needs --routed")
        slacks = {}
        for item in arguments.check_stages.split(","):
            stage, _, value = item.partition("=")
            slacks[stage.strip()] = float(value)
        return check_stages(arguments.out.resolve(), slacks, arguments.routed, arguments.grt_listed)
    if arguments.platform is None:
        parser.error("set FLOW_HOME or give --platform")
    if shutil.which(arguments.openroad) is None:
        print(f"techsetup: {arguments.openroad} not found", file=sys.stderr)
        return 1
    try:
        if arguments.calibrate:
            return calibrate(arguments.out.resolve(), arguments.platform.resolve(), arguments.openroad,
                             arguments.threads, arguments.calibrate.resolve(), arguments.lef)
        if arguments.correlate:
            return correlate(arguments.out.resolve(), arguments.platform.resolve(), arguments.openroad,
                             arguments.threads, arguments.correlate.resolve(), arguments.lef, listed)
        record = write_outputs(arguments.out.resolve(), arguments.platform.resolve(), arguments.openroad,
                               arguments.threads)
    except KitError as error:
        print(f"techsetup: {error}", file=sys.stderr)
        return 1
    for layer in SIGNAL_LAYERS:
        values = record["rc"]["layers"][layer]
        print(f"{layer}: {values['ohm_per_um']:.2f} ohm/um {values['ff_per_um']:.4f} fF/um "
              f"({values['segments']} wires)")
    print(f"techsetup: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
