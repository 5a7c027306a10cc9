#!/usr/bin/env python3
"""Splices the wiring of the nets that a scratch session routed into the patched DEF, with any via that the
wiring uses and the patched DEF lacks."""
import argparse
import re
import sys


def fail(message):
    print(f"splice_nets: {message}", file=sys.stderr)
    sys.exit(1)


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("VIAS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not match:
            fail(f"{path}: no {name} section")
        found[name] = (match.start(), match.end(), int(match.group(1)), match.group(2))
    return text, found


def statements(body):
    items = {}
    order = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"cannot parse {statement[:60]}")
        name = statement.split()[1]
        items[name] = statement + " ;"
        order.append(name)
    return items, order


def connections(statement):
    head = statement.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the touched nets, one per line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.nets) if line.strip()]
    text, patched = sections(args.patched)
    _, routed = sections(args.routed)
    nets, order = statements(patched["NETS"][3])
    routed_nets, _ = statements(routed["NETS"][3])
    if len(nets) != patched["NETS"][2]:
        fail(f"{args.patched}: NETS {patched['NETS'][2]} declared, {len(nets)} read")

    spliced = 0
    for name in touched:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in nets else escaped
        if key not in nets:
            fail(f"{args.patched}: no net {name}")
        if key not in routed_nets:
            fail(f"{args.routed}: net {name} was not routed")
        if connections(nets[key]) != connections(routed_nets[key]):
            fail(f"net {name} has other pins in the two files")
        if "ROUTED" not in routed_nets[key]:
            if len(connections(routed_nets[key])) > 1:
                fail(f"{args.routed}: net {name} has no wiring")
        nets[key] = routed_nets[key]
        spliced += 1

    vias, via_order = statements(patched["VIAS"][3]) if patched["VIAS"][3].strip() else ({}, [])
    routed_vias, _ = statements(routed["VIAS"][3]) if routed["VIAS"][3].strip() else ({}, [])
    used = set()
    for name in touched:
        key = name if name in nets else name.replace("[", "\\[").replace("]", "\\]")
        used.update(re.findall(r"\)\s+(\S+)(?=\s|$)", nets[key]))
    added = [via for via in sorted(used) if via in routed_vias and via not in vias]
    for via in added:
        vias[via] = routed_vias[via]
        via_order.append(via)

    net_text = f"NETS {len(order)} ;\n" + "".join(f"    {nets[name]}\n" for name in order) + "END NETS\n"
    via_text = f"VIAS {len(via_order)} ;\n" + "".join(f"    {vias[name]}\n" for name in via_order) + "END VIAS\n"
    (via_start, via_end, _, _), (net_start, net_end, _, _) = patched["VIAS"], patched["NETS"]
    if via_start > net_start:
        fail(f"{args.patched}: VIAS after NETS")
    out = text[:via_start] + via_text + text[via_end:net_start] + net_text + text[net_end:]
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"splice_nets: {spliced} nets spliced, {len(added)} vias added, into {args.out}")


if __name__ == "__main__":
    main()
