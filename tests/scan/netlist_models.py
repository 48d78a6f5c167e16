#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

STDCELL_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_NAME = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def kit_models():
    files = sorted(STDCELL_DIR.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"netlist models: no cell models in {STDCELL_DIR}")
    models = {}
    for path in files:
        for match in MODULE.finditer(path.read_text(errors="replace")):
            body = match.group(3)
            directions = {}
            for kind, names in DIRECTION.findall(body):
                for name in names.split(","):
                    directions[name.strip()] = kind
            models[match.group(1)] = {
                "ports": [port.strip() for port in match.group(2).split(",")],
                "directions": directions,
                "sequential": "altos_dff" in body,
            }
    return files, models


def wrapper(base, suffix, model):
    ports = model["ports"]
    lines = [f"module {base}_ASAP7_75t_{suffix} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {model['directions'][port]} {port};")
    if model["sequential"]:
        # Flop outputs change 10 ps after the clock edge, because without
        # any delay the next flop of a chain can sample the new value.
        outputs = [port for port in ports if model["directions"][port] == "output"]
        for port in outputs:
            lines.append(f"  wire {port}_cell;")
            lines.append(f"  assign #0.01 {port} = {port}_cell;")
        connections = [f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports]
    else:
        connections = [f".{port}({port})" for port in ports]
    lines.append(f"  {base}_ASAP7_75t_R u_cell ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="Verilog file of the wrappers")
    parser.add_argument("--files", required=True, help="file list to write, kit models and wrappers")
    args = parser.parse_args()

    netlist = Path(args.netlist).read_text()
    used = sorted(set(CELL_NAME.findall(netlist)))
    files, models = kit_models()

    # WRAPPERS
    text = ["`timescale 1ns/1ps", ""]
    missing = []
    empty = []
    for base, suffix in used:
        if suffix == "R":
            continue
        if base in models:
            text.append(wrapper(base, suffix, models[base]))
        elif re.search(rf"^\s*{base}_ASAP7_75t_{suffix}\s+\S+\s*\(\s*\)\s*;", netlist, re.M):
            empty.append(f"{base}_ASAP7_75t_{suffix}")
            text.append(f"module {base}_ASAP7_75t_{suffix} ();\nendmodule")
        else:
            missing.append(f"{base}_ASAP7_75t_{suffix}")
        text.append("")
    if missing:
        sys.exit(f"netlist models: no model for {', '.join(missing)}")

    Path(args.out).write_text("\n".join(text))
    Path(args.files).write_text("".join(f"{path}\n" for path in files) + f"{Path(args.out).resolve()}\n")
    print(f"netlist models: {len(used)} masters, {len(empty)} without pins ({', '.join(empty) or 'none'})")


if __name__ == "__main__":
    main()
