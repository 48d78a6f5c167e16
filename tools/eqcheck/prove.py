#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOP = "rfc"

# Scan outputs are tied off in the RTL and driven by the chains in the
# layout, so they are compared on neither side.
SCAN_OUTPUTS = ["scan_out"]
HELD_INPUTS = {"scan_en": 0, "test_mode": 0}
CLOCKS = ["clk", "pclk"]

# Taps, fillers and decaps of a placed netlist have no Liberty view.
PHYSICAL_CELLS = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", re.M)


def liberty_files():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    library = platform / "lib" / "NLDM"
    files = []
    for vt in ("LVT", "SLVT"):
        files += [
            library / f"asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            library / f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            library / f"asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            library / f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
            library / f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
        ]
    files.append(library / "fakeram_256x128.lib")
    return [path.resolve() for path in files]


def rtl_files(rtl):
    packages = sorted(rtl.glob("*_pkg.sv"))
    others = sorted(path for path in rtl.glob("*.sv") if path not in packages)
    return packages + others


def strip_outputs(source, target, ports):
    text = source.read_text()
    header = re.search(rf"\bmodule\s+{TOP}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"no module {TOP} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        sys.exit(f"{source} lacks one of the ports {ports}")
    text = text[: header.start()] + f"module {TOP}(" + ", ".join(kept) + ");" + text[header.end():]

    # The port becomes a plain wire, so its drivers stay connected.
    body_start = header.start()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{port}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no declaration of output {port} in {source}")
    target.write_text(text[:body_start] + body + text[body_end:])


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=f"Prove a netlist of {TOP} equal to the RTL.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--stages", type=Path, required=True,
                        help="stages folder of the synthesis that the netlist comes from, read as hints")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "eqcheck")
    parser.add_argument("--entries", default="", help="ENTRIES, if the netlist was built with another value")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder, a patched copy for an ECO")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200, help="wall-clock budget in seconds")
    args = parser.parse_args()

    netlist = args.netlist.resolve()
    if not netlist.is_file():
        sys.exit(f"no netlist {args.netlist}")
    libraries = liberty_files()
    for path in libraries:
        if not path.is_file():
            sys.exit(f"no library {path}")

    # WORK FOLDER
    # The checker refuses paths through a symbolic link and inputs in its
    # own folder: it runs in the resolved folder, with the inputs in in/.
    work = args.work.resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)

    # REFERENCE
    reference = inputs / "ref.v"
    findings = inputs / "ref.findings"
    rtl = args.rtl.resolve()
    command = ["gatesyn", "ref", "--top", TOP, "-I", str(rtl)]
    for path in libraries:
        command += ["--lib", str(path)]
    for port in SCAN_OUTPUTS:
        command += ["--remove-port", port]
    if args.entries:
        command += ["-G", f"ENTRIES={args.entries}"]
    command += ["--findings", str(findings), "-o", str(reference)]
    command += [str(path) for path in rtl_files(rtl)]
    print(" ".join(command), flush=True)
    if subprocess.run(command, cwd=ROOT).returncode != 0:
        sys.exit("the reference could not be written")

    # CANDIDATE
    candidate = inputs / "net.v"
    strip_outputs(netlist, candidate, SCAN_OUTPUTS)
    physical = sorted(set(PHYSICAL_CELLS.findall(candidate.read_text())))

    # A scanned netlist is proved only with the stages of synthesis as
    # hints. Without them the search ran out of time.
    shutil.copytree(args.stages.resolve(), inputs / "stages")

    # JOB
    held = ", ".join(f"{name}: {value}" for name, value in HELD_INPUTS.items())
    lines = [
        "input_paths:",
        f"  - {quoted(['in/ref.v', 'in/ref.v.boxes'])}",
        f"  - {quoted(['in/net.v', 'in/ref.v.boxes'])}",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "control_rule: off",
        f"constants: {{{held}}}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if physical:
        lines.append(f"ignored_cells: {quoted(physical)}")
    lines.append(f"hints: {quoted(['in/stages'])}")
    job = work / "job.yaml"
    job.write_text("\n".join(lines) + "\n")

    # PROOF
    start = time.monotonic()
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    elapsed = time.monotonic() - start

    verdict = "no report"
    report = work / "report.json"
    if report.is_file():
        data = json.loads(report.read_text())
        verdict = data.get("verdict", verdict)
        if data.get("why"):
            verdict += f": {data['why']}"
    print(f"equivalence of {netlist.name}: exit {result.returncode} after {elapsed:.0f} s, {verdict}")
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
