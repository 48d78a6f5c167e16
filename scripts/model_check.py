#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

TOLERANCE_PS = 10.0
INSERTION_LIMIT_PS = 350.0
PREFIXES = ("iss_", "opnd_", "lres_", "ldr_", "apb_")

# KNOWN DIFFERENCES
# Each entry gives a port group, the side, the range that the difference
# (view less flat) may take, and its cause. Beyond the tolerance a group
# passes only inside its range.
CRPR = ("The view hides the clock tree, so the timer cannot remove the pessimism of the trunk that the launching "
        "register shares with the reference pin, and the view is pessimistic by that credit. The credit is at most "
        "the derate spread of the whole tree, 10% of the insertion limit.")
KNOWN = {(f"{prefix}* out", side): (-0.1 * INSERTION_LIMIT_PS, 0.0, CRPR)
         for prefix in PREFIXES for side in ("setup", "hold")}
KNOWN[("rst_n, presetn", "setup")] = (
    0.0, INSERTION_LIMIT_PS,
    "set_max_delay -ignore_clock_latency -from rst_n and presetn. Flat timing leaves out the clock latency of the "
    "synchronizer, but the view's setup arc has that latency subtracted inside it, so the bound looks looser by it "
    "at the chip (optimistic, but the path meets its bound of 1250 ps by more than 1 ns).")
KNOWN[("scan_out", "setup")] = (
    -INSERTION_LIMIT_PS, 0.0,
    "set_max_delay -ignore_clock_latency -to scan_out in the functional mode. Flat timing leaves out the clock "
    "latency of the last flop of each chain, but the view's clock-to-output arc contains it, so the bound looks "
    "tighter by it at the chip (pessimistic). The chains carry no data in this mode.")


def fail(message):
    print(f"model check: FAILED {message}")
    sys.exit(1)


# WRAPPER
def write_wrapper(netlist, top, cell, out):
    if not Path(netlist).is_file():
        fail(f"no netlist {netlist}")
    text = Path(netlist).read_text()
    header = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?\);\s*\n", text, re.M | re.S)
    if not header:
        fail(f"{netlist} has no module {top}")
    declarations = []
    for line in text[header.end():].splitlines():
        port = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", line)
        if not port:
            break
        declarations.append(port.groups())
    if not declarations:
        fail(f"{netlist} declares no ports of {top}")

    names = [name for _, _, name in declarations]
    lines = [f"module {cell}_wrapper ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {cell} u_{cell} (", f"    {connections});", "endmodule", ""]
    Path(out).write_text("\n".join(lines))
    print(f"model check: wrapper with {len(names)} ports written to {out}")


# SESSION RESULTS
def read_session(path):
    if not path or not Path(path).is_file():
        fail(f"no session result {path}")
    session = {"ports": {}, "latency": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "port":
                session["ports"][words[1]] = (words[2], float(words[3]))
            elif words[0] == "latency":
                session["latency"][words[1]] = (float(words[2]), float(words[3]), words[4])
            elif words[0] in ("insertion", "insertion_nominal"):
                session[words[0]] = (float(words[2]), float(words[3]), int(words[4]))
            elif words[0] == "clock_pin":
                session["clock_pin"] = tuple(float(word) for word in words[2:6])
            else:
                raise ValueError
        except (IndexError, ValueError):
            fail(f"{path}:{number} cannot be read: {line!r}")
    return session


def group_of(name, direction):
    if name in ("rst_n", "presetn"):
        return "rst_n, presetn"
    if name in ("scan_en", "test_mode"):
        return "scan_en, test_mode"
    for prefix in ("scan_in", "scan_out"):
        if name.startswith(prefix + "["):
            return prefix
    for prefix in PREFIXES:
        if name.startswith(prefix):
            return f"{prefix}* {'in' if direction == 'input' else 'out'}"
    return None


def worst_by_group(ports, label):
    groups = {}
    for name, (direction, slack) in ports.items():
        group = group_of(name, direction)
        if group is None:
            fail(f"{label}: port {name} belongs to no port group")
        count, worst = groups.get(group, (0, math.inf))
        groups[group] = (count + 1, min(worst, slack))
    return groups


# CLOCK TREE PATHS OF A VIEW
def clock_tree_paths(liberty, clock_pin):
    if not Path(liberty).is_file():
        fail(f"no timing view {liberty}")
    text = Path(liberty).read_text()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"\)", text)}
    pin = re.search(r'pin\("clk"\)\s*\{(.*?)\n    \}', text, re.S)
    if not pin:
        fail(f"{liberty} has no pin clk")
    early_arrival, late_arrival, early_slew, late_slew = clock_pin
    found = []
    for kind, arrival, slew in (("min_clock_tree_path", early_arrival, early_slew),
                                ("max_clock_tree_path", late_arrival, late_slew)):
        arc = re.search(rf"timing_type\s*:\s*{kind};\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]*)\"\)", pin[1])
        if not arc:
            fail(f"{liberty} has no {kind} on clk")
        values = [float(value) for value in arc[2].split(",")]
        index = [0.0] if arc[1] == "scalar" else templates.get(arc[1])
        if index is None or len(index) != len(values):
            fail(f"{liberty} has a {kind} table that does not fit its template {arc[1]}")
        found.append(arrival + interpolate(index, values, slew))
    return found


def interpolate(index, values, at):
    if len(values) == 1:
        return values[0]
    low = 0
    while low < len(index) - 2 and at > index[low + 1]:
        low += 1
    return values[low] + (values[low + 1] - values[low]) * (at - index[low]) / (index[low + 1] - index[low])


# REPORT
def cell(value):
    return "-" if math.isinf(value) else f"{value:.1f}"


def format_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in [header] + rows]


def compare(args):
    flat, view = {}, {}
    for corner in ("slow", "fast"):
        flat[corner] = read_session(getattr(args, f"{corner}_flat"))
        view[corner] = read_session(getattr(args, f"{corner}_view"))
        differing = set(flat[corner]["ports"]) ^ set(view[corner]["ports"])
        if differing:
            fail(f"flat timing and the view differ in ports at the {corner} corner "
                 f"({', '.join(sorted(differing)[:5])})")
        if not flat[corner]["ports"]:
            fail(f"no port slack at the {corner} corner")
        if "clk" not in flat[corner]["latency"] or "clock_pin" not in view[corner]:
            fail(f"no reference latency or view clock pin of clk at the {corner} corner")
    flat["typical"] = read_session(args.typical_flat)
    groups = {corner: (worst_by_group(flat[corner]["ports"], f"{corner} flat"),
                       worst_by_group(view[corner]["ports"], f"{corner} view")) for corner in ("slow", "fast")}
    failures, known_seen = [], []
    largest = 0.0

    # PORT GROUPS
    rows = []
    for group in sorted(groups["slow"][0]):
        row = [group, str(groups["slow"][0][group][0])]
        notes = []
        for corner, side in (("slow", "setup"), ("fast", "hold")):
            flat_slack, view_slack = groups[corner][0][group][1], groups[corner][1][group][1]
            if math.isinf(flat_slack) and math.isinf(view_slack):
                difference = 0.0
            elif math.isinf(flat_slack) or math.isinf(view_slack):
                difference = math.inf
            else:
                difference = view_slack - flat_slack
            row += [cell(flat_slack), cell(view_slack), "-" if math.isinf(difference) else f"{difference:+.1f}"]
            if abs(difference) <= TOLERANCE_PS:
                largest = max(largest, abs(difference))
                continue
            low, high, _ = KNOWN.get((group, side), (0.0, 0.0, ""))
            if low <= difference <= high and (group, side) in KNOWN:
                notes.append(f"{side} known")
                known_seen.append((group, side))
            else:
                notes.append(f"{side} FAILED")
                failures.append(f"{group} {side} differs by {cell(difference)} ps")
        rows.append(row + [", ".join(notes)])
    lines = ["Worst slack by port group (ps) in the functional mode, flat timing and the view in its wrapper; "
             "diff is view less flat."]
    lines += format_table(["group", "ports", "SS setup flat", "view", "diff", "FF hold flat", "view", "diff", "note"],
                          rows)

    # CLOCK INSERTION
    rows = []
    for corner, label in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        if "insertion" not in flat[corner] or "insertion_nominal" not in flat[corner]:
            fail(f"no insertion of clk at the {corner} corner")
        derated, nominal = flat[corner]["insertion"], flat[corner]["insertion_nominal"]
        row = [label, str(nominal[2]), f"{derated[0]:.1f}", f"{derated[1]:.1f}", f"{nominal[0]:.1f}",
               f"{nominal[1]:.1f}"]
        if corner in view:
            carried = clock_tree_paths(getattr(args, f"{corner}_lib"), view[corner]["clock_pin"])
            differences = [carried[0] - nominal[0], carried[1] - nominal[1]]
            row += [f"{carried[0]:.1f}", f"{carried[1]:.1f}"] + [f"{value:+.1f}" for value in differences]
            for bound, value in zip(("earliest", "latest"), differences):
                if abs(value) > TOLERANCE_PS:
                    failures.append(f"the {label} view gives the {bound} clk insertion {value:+.1f} ps off")
                else:
                    largest = max(largest, abs(value))
        else:
            row += ["no view", "", "", ""]
        rows.append(row)
    lines += ["", "Insertion of clk from its port over every register and SRAM clock pin (ps), with the derates of "
              "the constraints and without. The view gives the arrival at its clock pin plus its clock tree path at "
              "that pin's slew, both without derates; diff is view less flat without derates."]
    lines += format_table(["corner", "sinks", "derated min", "max", "nominal min", "max", "view min", "max",
                           "diff min", "max"], rows)

    # VERDICT
    lines.append("")
    reasons = {}
    for group, side in known_seen:
        reasons.setdefault(KNOWN[(group, side)][2], []).append(f"{group} {side}")
    for reason, cases in reasons.items():
        lines.append(f"known ({', '.join(cases)}): {reason}")
    if failures:
        lines.append("model check: FAILED " + "; ".join(failures))
    else:
        lines.append(f"model check: passed, {len(groups['slow'][0])} port groups and the clk insertion, largest "
                     f"difference {largest:.1f} ps outside {len(known_seen)} known ones")
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the timing views with flat timing, port group by group.")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--cell", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    for corner in ("slow", "fast"):
        check.add_argument(f"--{corner}-flat", required=True)
        check.add_argument(f"--{corner}-view", required=True)
        check.add_argument(f"--{corner}-lib", required=True)
    check.add_argument("--typical-flat", required=True)
    check.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.netlist, args.top, args.cell, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
