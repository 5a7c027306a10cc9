#!/usr/bin/env python3
"""Checks the revision cells in the synthesized top: both tie cells of every bit, and the used one read by the register read path."""
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s+\.([A-Za-z0-9_]+)\((.*)\),?$")
REVISION = re.compile(r"REVISION\s*=\s*8'h([0-9A-Fa-f]{2})\s*;")
PREFIX = "u_reg_file.u_revision.g_bit"
READ_FLOP = "u_reg_port.read_hold["


def read_netlist(path):
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                current = match.group(2).lstrip("\\")
                cells[current] = {"type": match.group(1), "pins": {}}
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                cells[current]["pins"][match.group(1)] = match.group(2).strip()
                continue
            if line.strip() == ");":
                current = None
    return cells


def reaches_read_flop(net, readers, cells, depth=40):
    seen = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for each in frontier:
            for name in readers.get(each, ()):
                if name.startswith(READ_FLOP):
                    return name
                cell = cells[name]
                if cell["type"].startswith(("DFF", "ICG")):
                    continue
                for pin, out in cell["pins"].items():
                    if pin in OUTPUT_PINS and out not in seen:
                        seen.add(out)
                        following.append(out)
        frontier = following
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("rtl", help="the register file, whose REVISION parameter gives the used cells")
    args = parser.parse_args()

    with open(args.rtl) as handle:
        found = REVISION.search(handle.read())
    if not found:
        print(f"FAIL no REVISION = 8'hNN in {args.rtl}")
        return 1
    revision = int(found.group(1), 16)

    cells = read_netlist(args.netlist)
    if not cells:
        print(f"FAIL no cells read from {args.netlist}")
        return 1
    readers = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin not in OUTPUT_PINS:
                readers[net].append(name)

    failures = 0
    for bit in range(8):
        used = "high" if (revision >> bit) & 1 else "low"
        for side, kind, pin in (("high", "TIEHIx1_ASAP7_75t_L", "H"), ("low", "TIELOx1_ASAP7_75t_L", "L")):
            name = f"{PREFIX}[{bit}].u_tie_{side}"
            cell = cells.get(name)
            if cell is None or cell["type"] != kind:
                print(f"FAIL bit {bit}: {kind} {name} missing")
                failures += 1
                continue
            net = cell["pins"].get(pin, "")
            if side != used:
                if readers.get(net):
                    print(f"FAIL bit {bit}: unused {name} drives {readers[net][0]}")
                    failures += 1
                continue
            flop = reaches_read_flop(net, readers, cells) if net else None
            if flop is None:
                print(f"FAIL bit {bit}: {name} output '{net}' reaches no register of the read path")
                failures += 1
            else:
                print(f"bit {bit}: {name} -> {net} -> {readers[net][0]} ... {flop}")

    if failures:
        print(f"REVISION CHECK FAIL: {failures} faults")
        return 1
    print(f"REVISION CHECK PASS: 16 tie cells, revision 0x{revision:02X} read through the read path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
