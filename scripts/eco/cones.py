#!/usr/bin/env python3
"""Lists the endpoints whose logic differs between two netlists of the same top, by random simulation of
their cones from the same register, port and tie values."""
import argparse
import glob
import gzip
import os
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|DHL|DLL|ICG|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
IGNORED_PINS = {"CLK", "SE", "SI"}
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(1)


# CELL FUNCTIONS
# Every output function of the kit's combinational cells at the slow corner, as Python expressions.
def read_functions():
    functions = {}
    for path in sorted(glob.glob(os.path.join(KIT, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+?)\"?\s*\)", line)
                if match:
                    cell = re.sub(r"_ASAP7_75t_(SL|L|R|SRAM)$", "", match.group(1))
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    if not functions:
        fail(f"no Liberty functions found under {KIT}")
    return functions


# NETLIST
def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", strip_name(name))


def read_netlist(path, top):
    """Reads the top module, with the instances of other modules of the file flattened into it under
    INSTANCE/ names, as the layout names them."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        modules[match.group(1)] = match.group(3)
    if top not in modules:
        fail(f"{path}: no module {top}")
    return read_module(path, modules, top)


def read_module(path, modules, top):
    inputs, outputs, instances = set(), set(), {}
    for statement in modules[top].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "wire", "inout"):
            ranges = re.match(r"\s*\w+\s*\[(\d+):(\d+)\]", statement)
            names = re.sub(r"\[[^\]]*\]\s*", "", statement[len(words[0]):]).replace(",", " ").split()
            expanded = []
            for name in names:
                if ranges:
                    high, low = int(ranges.group(1)), int(ranges.group(2))
                    expanded += [f"{strip_name(name)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    expanded.append(strip_name(name))
            if words[0] == "input":
                inputs.update(expanded)
            elif words[0] == "output":
                outputs.update(expanded)
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not read ({statement[:60]})")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot parse {statement[:80]}")
        master, name, pins_text = match.groups()
        pins = {pin: strip_name(net) if net else None
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins_text)}
        if master in modules:
            _, _, inner = read_module(path, modules, master)
            prefix = strip_name(name) + "/"
            for inner_name, (inner_master, inner_pins, inner_hier) in inner.items():
                mapped = {pin: (pins.get(net, None) if net in pins else (net if net is None or net.startswith("1'") else prefix + net))
                          for pin, net in inner_pins.items()}
                instances[prefix + inner_name] = (inner_master, mapped, inner_hier)
            continue
        instances[strip_name(name)] = (master, pins, False)
    return inputs, outputs, instances


# SIMULATION
class Netlist:
    def __init__(self, path, top, functions, width, seed, renames, holds):
        self.holds = holds
        self.inputs, self.outputs, self.instances = read_netlist(path, top)
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.renames = renames
        self.driver = {}
        for name, (master, pins, hier) in self.instances.items():
            base = re.sub(r"_ASAP7_75t_(SL|L|R|SRAM)$", "", master)
            outputs = self.output_pins(name, master, base, pins, hier)
            for pin in outputs:
                if pins.get(pin):
                    self.driver[pins[pin]] = (name, pin)
        self.values = {}

    def output_pins(self, name, master, base, pins, hier):
        if hier or not master[:1].isupper():
            return [pin for pin in pins if pin.lower().startswith(("o", "rst_out")) or pin in ("QN", "Q")]
        if SEQUENTIAL.match(master):
            return [pin for pin in pins if pin in ("Q", "QN", "GCLK")]
        if TIE.match(master):
            return [pin for pin in pins if pin in ("H", "L")]
        if base not in self.functions:
            fail(f"no function for cell {master} ({name})")
        return [pin for pin in pins if pin in self.functions[base]]

    # The vectors fall in ten bands, in which a bit is one with a probability of 1/2, 1/128, 1/8, 7/8 or 127/128,
    # so that long carries and wide compares are exercised too. Every leaf takes the first five bands in the same
    # order, and the last five in an order that it shares with the other bits of its bus, so that wide terms also
    # meet their other inputs at another probability.
    def random(self, key):
        source = random.Random(f"{self.seed} {key}")
        band = self.width // 10
        bands = [(True, 1), (False, 7), (False, 3), (True, 3), (True, 7)]
        shuffled = list(bands)
        if not key.startswith("tie"):
            bus = re.sub(r"\[\d+\]", "", key)
            random.Random(f"{self.seed} {bus}").shuffle(shuffled)
        value = 0
        for index, (ones, count) in enumerate(bands + shuffled):
            word = source.getrandbits(band)
            for _ in range(count - 1):
                word = word | source.getrandbits(band) if ones else word & source.getrandbits(band)
            value |= word << (index * band)
        return value & self.mask

    def kind(self, name):
        master, _, hier = self.instances[name]
        if hier or not master[:1].isupper() or SEQUENTIAL.match(master):
            return "register"
        if TIE.match(master):
            return "tie"
        return "logic"

    def leaf_value(self, name, pin):
        master, _, _ = self.instances[name]
        kind = self.kind(name)
        if kind == "tie":
            return self.mask if master.startswith("TIEHI") else 0
        register = self.renames.get(register_name(name), register_name(name))
        if pin == "QN":
            return self.random(f"register {register}") ^ self.mask
        if pin == "Q":
            return self.random(f"register {register}")
        return self.random(f"output {register} {pin}")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0") or current is None:
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = self.mask
            elif current not in self.driver:
                if current in self.holds:
                    self.values[current] = self.mask if self.holds[current] else 0
                else:
                    self.values[current] = self.random(f"port {current}") if current in self.inputs else 0
            else:
                name, pin = self.driver[current]
                if self.kind(name) != "logic":
                    self.values[current] = self.leaf_value(name, pin)
                else:
                    master, pins, _ = self.instances[name]
                    base = re.sub(r"_ASAP7_75t_(SL|L|R|SRAM)$", "", master)
                    pending = [net for key, net in pins.items()
                               if key not in self.functions[base] and net not in self.values]
                    if pending:
                        stack.extend(pending)
                        continue
                    scope = {key: self.values[net] for key, net in pins.items() if key not in self.functions[base]}
                    self.values[current] = eval(self.functions[base][pin], {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def endpoints(self):
        found = {}
        for name, (master, pins, hier) in self.instances.items():
            if self.kind(name) != "register":
                continue
            owner = self.renames.get(register_name(name), register_name(name)) if not hier else strip_name(name)
            outputs = self.output_pins(name, master, None, pins, hier) if hier or not master[:1].isupper() else ("Q", "QN", "GCLK")
            for pin, net in pins.items():
                if pin in outputs or pin in IGNORED_PINS or net is None:
                    continue
                found[f"{owner} {pin}"] = self.value(net)
        for port in self.outputs:
            found[f"port {port}"] = self.value(port)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--vectors", type=int, default=16384)
    parser.add_argument("--rename", action="append", default=[],
                        help="CELL=NAME: a register cell, in either netlist, is compared as the register NAME")
    parser.add_argument("--hold", action="append", default=[],
                        help="PORT=0 or PORT=1: an input held in both netlists, as scan and test mode in function")
    parser.add_argument("--expect", help="file that lists the endpoints that must differ, one per line")
    args = parser.parse_args()

    functions = read_functions()
    renames = dict(item.split("=", 1) for item in args.rename)
    holds = {port: value == "1" for port, value in (item.split("=", 1) for item in args.hold)}
    base = Netlist(args.base, args.top, functions, args.vectors, 1, renames, holds).endpoints()
    new = Netlist(args.new, args.top, functions, args.vectors, 1, renames, holds).endpoints()
    changed = sorted(key for key in set(base) & set(new) if base[key] != new[key])
    added = sorted(set(new) - set(base))
    removed = sorted(set(base) - set(new))
    lines = [f"cones: {len(base)} endpoints in {args.base}, {len(new)} in {args.new}, {args.vectors} random vectors",
             f"cones: {len(changed)} differ, {len(added)} new, {len(removed)} gone"]
    lines += [f"differs {key}" for key in changed]
    lines += [f"new {key}" for key in added]
    lines += [f"gone {key}" for key in removed]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.expect:
        expected = {line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")}
        found = {line.split(" ", 1)[1] for line in lines[2:]}
        if found != expected:
            for key in sorted(found - expected):
                print(f"cones: differs but not listed: {key}")
            for key in sorted(expected - found):
                print(f"cones: listed but equal: {key}")
            print(f"FAIL cones differ from the list in {args.expect}")
            sys.exit(1)
        print(f"cones: the endpoints that differ are exactly those listed in {args.expect}")


if __name__ == "__main__":
    main()
