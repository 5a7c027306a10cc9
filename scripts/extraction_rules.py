import argparse
import re
import sys

CAPACITANCE_SECTIONS = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}
NUMBER = re.compile(r"^-?[0-9.]+(e[+-]?[0-9]+)?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True)
    parser.add_argument("--coupling", type=float, required=True, help="factor on coupling capacitance")
    parser.add_argument("--ground", type=float, required=True, help="factor on capacitance to ground")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    section = None
    scaled = 0
    lines = []
    with open(args.rules) as rules:
        for line in rules:
            header = re.match(r"Metal \d+ (\w+)", line)
            if header:
                section = header.group(1)
            fields = line.split()
            # A table row is distance, coupling, ground and resistance.
            if section in CAPACITANCE_SECTIONS and len(fields) == 4 and all(NUMBER.match(f) for f in fields):
                fields[1] = repr(float(fields[1]) * args.coupling)
                fields[2] = repr(float(fields[2]) * args.ground)
                line = " ".join(fields) + "\n"
                scaled += 1
            lines.append(line)

    # The copy is a build product, written into the build folder at run time and never committed.
    if scaled == 0:
        sys.exit(f"extraction_rules: no capacitance rows found in {args.rules}")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"extraction_rules: {scaled} rows, coupling times {args.coupling} and ground times {args.ground}, into {args.out}")


if __name__ == "__main__":
    main()
