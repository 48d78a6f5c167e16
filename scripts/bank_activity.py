#!/usr/bin/env python3
"""Bank activity of the sustained workload.

Reads the simulation log of the workload run with tests/activity/bank_activity.sv
bound into every bank, and prints each bank's share of cycles in which it is
asked to read, asked to drain, and in which its macros are clocked. Exits 1
when the run did not pass or a bank's line is missing or unreadable.
"""
import re
import sys

LINE = re.compile(r"^BANK ACTIVITY \S*u_bank\[(\d+)\]\S* " +
                  r"cycles=(\d+) reads=(\d+) drains=(\d+) macro_edges=(\d+) " +
                  r"macro_reads=(\d+) macro_writes=(\d+)$")
BANKS = 8


def main(path):
    banks = {}
    passed = False
    with open(path) as log:
        for text in log:
            text = text.rstrip("\n")
            if text == "BENCH PASS":
                passed = True
            if not text.startswith("BANK ACTIVITY"):
                continue
            match = LINE.match(text)
            if not match:
                print(f"activity: unread line: {text}")
                return 1
            values = [int(field) for field in match.groups()]
            banks[values[0]] = values[1:]
    if not passed:
        print("activity: the workload run did not end with BENCH PASS")
        return 1
    if sorted(banks) != list(range(BANKS)):
        print(f"activity: lines for banks {sorted(banks)}, expected 0 to {BANKS - 1}")
        return 1
    print("bank  cycles  read   drain  macro clock  (share of cycles)")
    total_cycles = 0
    total_edges = 0
    for bank in range(BANKS):
        cycles, reads, drains, edges, macro_reads, macro_writes = banks[bank]
        if cycles == 0:
            print(f"activity: bank {bank} counted no cycles")
            return 1
        if macro_reads + macro_writes != edges:
            print(f"activity: bank {bank} macro edges {edges} are not reads plus writes")
            return 1
        print(f"{bank:4d}  {cycles:6d}  {reads / cycles:5.1%}  {drains / cycles:5.1%}  {edges / cycles:5.1%}")
        total_cycles += cycles
        total_edges += edges
    print(f"all   {total_cycles:6d}  macro clock needed in {total_edges / total_cycles:.1%} of bank cycles")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: bank_activity.py LOG")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
