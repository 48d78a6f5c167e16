#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]


def fail(message):
    print(f"XPROP FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", metavar="ROOT", help="checkout whose design description names the RTL")
    source.add_argument("--netlist")
    parser.add_argument("--design", default="design.json", help="design description within the checkout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top} in place of the file list and top")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # FILE LIST
    if args.rtl:
        root = Path(args.rtl).resolve()
        try:
            files = [str(root / name) for name in json.loads((root / args.design).read_text())["files"]]
        except (OSError, ValueError, KeyError) as error:
            fail(f"no RTL file list in {root} ({error})")
        files += [str(root / "sim" / "fakeram_256x128.sv"), str(root / "sim" / "ICGx1_ASAP7_75t_L.sv")]
    else:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
        models = subprocess.run([sys.executable, str(ROOT / "tests" / "scan" / "netlist_models.py"),
                                 "--netlist", str(netlist), "--out", str(work / "cells.v"),
                                 "--files", str(work / "cells.f")])
        if models.returncode != 0:
            fail("no cell models")
        files = (work / "cells.f").read_text().split()
        files += [str(ROOT / "sim" / "fakeram_256x128.sv"), str(netlist.resolve())]
    files.append(str(HERE / "xprop_tb.sv"))
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    (work / "files.f").write_text("".join(f"{name}\n" for name in files))

    # SIMULATION
    command = shlex.split(args.simulator.format(files=work / "files.f", top="xprop_tb"))
    log_path = work / "xprop.log"
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s (log {log_path})")
    except OSError as error:
        fail(f"simulator did not start ({error})")
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if "unknown in" in line or "XPROP" in line:
            print(line)
    if run.returncode != 0 or not any(line.startswith("XPROP PASS") for line in lines):
        fail(f"simulator exit {run.returncode} (log {log_path})")


if __name__ == "__main__":
    main()
