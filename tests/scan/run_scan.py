#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]


PROBES = 32


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def netlist_instances(text):
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        instances[name.lstrip("\\")] = master
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain description written by scan stitching")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files}, {include} and {top} in place of the file list, include folder and top")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # CHAIN DESCRIPTION
    netlist_path = Path(args.netlist)
    chains_path = Path(args.chains)
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")
    if not chains_path.is_file():
        fail(f"no chain description {chains_path}")
    try:
        description = json.loads(chains_path.read_text())
        chains = sorted(description["chains"], key=lambda chain: chain["index"])
        inverting = bool(description["inverting"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"unreadable chain description ({error})")
    if not chains:
        fail("the chain description holds no chain")

    # NETLIST AGAINST THE CHAINS
    # Every listed flop must be a scan flop of the netlist, and every chain
    # must own its pair of scan ports.
    text = netlist_path.read_text()
    header = re.search(r"^module\s+rfc\s*\((.*?)\);", text, re.M | re.S)
    ports = set(re.findall(r"[\w\\]+", header.group(1))) if header else set()
    if {"scan_in", "scan_out"} - ports:
        fail("the netlist has no scan ports")
    instances = netlist_instances(text)
    problems = []
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            problems.append(f"chain {position} is missing")
            break
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            problems.append(f"chain {position} lists {len(chain['flops'])} flops for length {chain['length']}")
        for flop in chain["flops"]:
            master = instances.get(flop.replace("\\", ""))
            if master is None or not master.startswith("SDF"):
                problems.append(f"chain {position}: {flop} is {'missing' if master is None else master}")
                break
    scan_flops = sum(1 for master in instances.values() if master.startswith("SDF"))
    if scan_flops != sum(len(chain["flops"]) for chain in chains):
        problems.append(f"{scan_flops} scan flops in the netlist, {sum(len(chain['flops']) for chain in chains)} on chains")
    if len(chains) > 17:
        problems.append(f"{len(chains)} chains for 17 scan ports")
    if problems:
        fail("; ".join(problems[:5]))

    # TESTBENCH SETTINGS
    lengths = [chain["length"] for chain in chains]
    svh = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(str(int(inverting and length % 2)) for length in lengths)}}};",
        f"localparam bit CHAIN_PCLK [CHAINS] = '{{{', '.join(str(int(chain['clock'] == 'pclk')) for chain in chains)}}};",
    ]

    # POSITION PROBES
    # Shifting through a chain passes every bit through every flop, so it
    # shows the length and polarity but not the order. The listed order is
    # what test patterns are built from, so sampled flops are also read at
    # their positions after every shift.
    (work / "scan_chains.svh").write_text("\n".join(svh) + "\n")
    svh = ["task automatic probe_positions(int domain, int t);"]
    for domain in (0, 1):
        svh.append(f"  if (domain == {domain}) begin")
        for position_chain, chain in enumerate(chains):
            if int(chain["clock"] == "pclk") != domain:
                continue
            length = chain["length"]
            step = max(1, length // PROBES)
            positions = sorted(set(range(0, length, step)) | {length - 1})
            for position in positions:
                name = chain["flops"][position].replace("\\", "")
                svh.append(f"    probe({position_chain}, {position}, t, dut.\\{name} .QN);")
        svh.append("  end")
    svh.append("endtask")
    (work / "scan_probes.svh").write_text("\n".join(svh) + "\n")

    # FILE LIST
    subprocess.run([sys.executable, str(HERE / "netlist_models.py"), "--netlist", str(netlist_path),
                    "--out", str(work / "cells.v"), "--files", str(work / "cells.f")], check=True)
    files = (work / "cells.f").read_text().split()
    files += [str(ROOT / "sim" / "fakeram_256x128.sv"), str(netlist_path.resolve()), str(HERE / "scan_tb.sv")]
    (work / "files.f").write_text("".join(f"{name}\n" for name in files))

    # SIMULATION
    command = shlex.split(args.simulator.format(files=work / "files.f", include=work, top="scan_tb"))
    log_path = work / "scan.log"
    try:
        with open(log_path, "w") as log:
            run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s (log {log_path})")
    except OSError as error:
        fail(f"simulator did not start ({error})")
    lines = log_path.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("chain ") or "SCAN" in line:
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN PASS")]
    if run.returncode != 0 or not verdict:
        fail(f"simulator exit {run.returncode} (log {log_path})")


if __name__ == "__main__":
    main()
