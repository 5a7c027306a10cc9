import argparse
import sys


# Net records of a SPEF, keyed by the sorted pins that the net joins, so that two extractions of one layout pair
# up whatever names or indices they give the nets.
def read_spef(path):
    names = {}
    nets = []
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                net = {"total": float(fields[2]), "ground": 0.0, "coupling": 0.0, "resistance": 0.0, "pins": []}
                nets.append(net)
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "conn" and fields and fields[0] in ("*I", "*P"):
                pin = fields[1]
                instance, _, terminal = pin.rpartition(":")
                pin = f"{names.get(instance, instance)}:{terminal}" if instance else names.get(pin, pin)
                net["pins"].append(pin.replace("\\", ""))
            elif section == "cap" and len(fields) == 3:
                net["ground"] += float(fields[2])
            elif section == "cap" and len(fields) == 4:
                net["coupling"] += float(fields[3])
            elif section == "res" and len(fields) == 4:
                net["resistance"] += float(fields[3])
    if not nets:
        sys.exit(f"extraction_fit: no nets in {path}")
    return {tuple(sorted(n["pins"])): n for n in nets if n["pins"]}


def percentiles(values, points=(0.01, 0.1, 0.5, 0.9, 0.99)):
    values = sorted(values)
    return " ".join(f"{values[int(len(values) * p)]:.3f}" for p in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="the flow's SPEF of a layout")
    parser.add_argument("--signoff", required=True, help="sign-off's SPEF of the same layout")
    parser.add_argument("--scale", type=float, default=1.0, help="factor already in the flow's rules")
    args = parser.parse_args()

    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    paired = [key for key in flow if key in signoff]
    if len(paired) < 0.99 * len(signoff):
        sys.exit(f"extraction_fit: only {len(paired)} of {len(signoff)} nets pair up; not the same layout")

    print(f"nets: {len(flow)} in the flow's SPEF, {len(signoff)} in sign-off's, {len(paired)} paired by their pins")
    for quantity in ("total", "ground", "coupling", "resistance"):
        mine = sum(flow[k][quantity] for k in paired)
        theirs = sum(signoff[k][quantity] for k in paired)
        print(f"{quantity:10s} flow {mine:14.4f}  sign-off {theirs:14.4f}  flow / sign-off {mine / theirs:.4f}")

    total_flow = sum(flow[k]["total"] for k in paired)
    total_signoff = sum(signoff[k]["total"] for k in paired)
    factor = args.scale * total_signoff / total_flow
    print(f"factor on the kit's rules that matches the total capacitance: {factor:.4f}")

    # Nets of 1 fF or more, with the factor applied to the flow's capacitance
    scaled = total_signoff / total_flow
    large = [k for k in paired if signoff[k]["total"] >= 1e-3]
    ratios = [flow[k]["total"] * scaled / signoff[k]["total"] for k in large]
    differences = [(flow[k]["total"] * scaled - signoff[k]["total"]) * 1e3 for k in large]
    print(f"nets of 1 fF or more: {len(large)}")
    print(f"  flow / sign-off with the factor, percentiles 1 10 50 90 99: {percentiles(ratios)}")
    print(f"  difference in fF, percentiles 1 10 50 90 99: {percentiles(differences)}")


if __name__ == "__main__":
    main()
