"""Copies a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys


def remove_ports(text, ports):
    for port in ports:
        text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                      lambda m: m.group(1) + ",".join(
                          p for p in m.group(2).split(",") if p.strip() != port) + ");",
                      text, count=1, flags=re.S)
        text, count = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port),
                              r"wire\1%s;" % port, text, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output {port}")
    return text


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, ports))


if __name__ == "__main__":
    main()
