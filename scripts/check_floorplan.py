"""Holds a slice's floorplan and placed DEF, and the flow's settings, to the floorplan and scan targets.

Targets: utilization 53% at the floorplan (cells, taps and macros over the core), macros in R0, MY, MX or R180
inside the core with their halos free of rows, lookup and scan pins on the outer (west) edge and all others on
the inner (east) edge with the clock in its middle, nothing above M6 and supply pins on M6, no feedthrough,
at most 32% SLVT cells, and every scan flop in one of the chains, each of at most 400 flops and not ending on
a synchronizer's first stage. Prints each failure and exits 1 if there is any.
"""
import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
TOP_LAYER = 6
CHAIN_LIMIT = 400
SLVT_LIMIT = 0.32
CLOCK_WINDOW = 0.1          # share of the edge around its middle
PASS_CELLS = ("BUF", "HB", "INV")


def read_setup(path):
    """The flow's settings: each 'set NAME VALUE' line, braces taken as a list."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def read_lef_sizes(paths):
    """Sizes of macros and sites, by name."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


class Def:
    """The parts of a DEF that the checks need: die, rows, components, pins, nets and supply wiring."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.units for v in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                                 text, re.M):
            site, x, y, nx, ny, sx, sy = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(nx), int(ny),
                              int(sx) / self.units, int(sy) / self.units))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[words[0]] = (words[1], location)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = entry.split()[0]
            net = re.search(r"\+\s+NET\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins[name] = {
                "net": net.group(1) if net else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "layers": [layer[0] for layer in layers],
                "places": [(int(x) / self.units, int(y) / self.units) for x, y in places],
            }
        self.nets = {}
        self.net_layers = set()
        for entry in self.section(text, "NETS"):
            name = entry.split()[0]
            head = entry.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
        self.special_layers = set()
        for entry in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in re.split(r"^\s*-\s+", match.group(1), flags=re.M) if entry.strip()]


class Checker:
    def __init__(self, settings, sizes):
        self.settings = settings
        self.sizes = sizes
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print("FAIL " + text)

    def note(self, text):
        print("     " + text)

    def box(self, master, location):
        width, height = self.sizes[master]
        x, y, orientation = location
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def core(self, layout):
        margin = float(self.settings["core_margin"])
        x0, y0, x1, y1 = layout.die
        return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)

    # SETTINGS
    def check_settings(self):
        if abs(float(self.settings["core_utilization"]) - UTILIZATION) > 1e-9:
            self.fail(f"settings: core_utilization is {self.settings['core_utilization']}, not {UTILIZATION}")
        if int(self.settings["scan_chain_limit"]) > CHAIN_LIMIT:
            self.fail(f"settings: scan_chain_limit {self.settings['scan_chain_limit']} is over {CHAIN_LIMIT}")
        for key in ("max_routing_layer", "supply_pin_layer", "pin_layer"):
            if layer_number(self.settings[key]) > TOP_LAYER:
                self.fail(f"settings: {key} is {self.settings[key]}, above M{TOP_LAYER}")
        for layer in self.settings["strap_layers"]:
            if layer_number(layer) > TOP_LAYER:
                self.fail(f"settings: strap layer {layer} is above M{TOP_LAYER}")

    # FLOORPLAN
    def check_floorplan(self, layout):
        cx0, cy0, cx1, cy1 = self.core(layout)
        core_area = (cx1 - cx0) * (cy1 - cy0)
        area = 0.0
        macros = {}
        for name, (master, location) in layout.components.items():
            if master not in self.sizes:
                self.fail(f"floorplan: no LEF size for {master}")
                continue
            width, height = self.sizes[master]
            area += width * height
            if master.startswith("fakeram"):
                if location is None:
                    self.fail(f"macro {name} is not placed")
                    continue
                macros[name] = (master, location)
        utilization = area / core_area
        self.note(f"utilization {100 * utilization:.2f}% of a {cx1 - cx0:.2f} x {cy1 - cy0:.2f} um core")
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            self.fail(f"floorplan: utilization {100 * utilization:.2f}%, not {100 * UTILIZATION:.0f}%")

        halo = float(self.settings["macro_halo"])
        boxes = {}
        for name, (master, location) in macros.items():
            orientation = location[2]
            if orientation not in ORIENTATIONS:
                self.fail(f"macro {name} is in orientation {orientation}, not one of R0, MY, MX, R180")
            box = self.box(master, location)
            boxes[name] = box
            if box[0] < cx0 - 1e-6 or box[1] < cy0 - 1e-6 or box[2] > cx1 + 1e-6 or box[3] > cy1 + 1e-6:
                self.fail(f"macro {name} lies outside the core")
        names = sorted(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = boxes[first], boxes[second]
                if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
                    self.fail(f"macros {first} and {second} overlap")
        for site, x, y, nx, ny, sx, sy in layout.rows:
            site_width, site_height = self.sizes[site]
            row = (x, y, x + max(nx - 1, 0) * sx + site_width, y + max(ny - 1, 0) * sy + site_height)
            for name, box in boxes.items():
                keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                if row[0] < keep[2] - 1e-6 and keep[0] < row[2] - 1e-6 and row[1] < keep[3] - 1e-6 and keep[1] < row[3] - 1e-6:
                    self.fail(f"a row at ({x:.2f}, {y:.2f}) enters the halo of {name}")
        self.note(f"{len(boxes)} macros")

    # PINS AND LAYERS
    def check_pins(self, layout):
        x0, y0, x1, y1 = layout.die
        outer = self.settings["outer_ports"]
        clock = self.settings["clock_port"]
        supply_layer = self.settings["supply_pin_layer"]
        for name, pin in layout.pins.items():
            for layer in pin["layers"]:
                if layer_number(layer) > TOP_LAYER:
                    self.fail(f"pin {name} is on {layer}, above M{TOP_LAYER}")
            if pin["use"] in ("POWER", "GROUND"):
                if any(layer != supply_layer for layer in pin["layers"]):
                    self.fail(f"supply pin {name} is not on {supply_layer}")
                continue
            if not pin["places"]:
                self.fail(f"pin {name} is not placed")
                continue
            bare = re.sub(r"\\?\[\d+\\?\]$", "", name)
            for px, py in pin["places"]:
                if any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(bare, p) for p in outer):
                    if abs(px - x0) > 1.0:
                        self.fail(f"pin {name} is not on the outer (west) edge")
                elif abs(px - x1) > 1.0:
                    self.fail(f"pin {name} is not on the inner (east) edge")
                if name == clock and abs(py - (y0 + y1) / 2) > CLOCK_WINDOW * (y1 - y0):
                    self.fail(f"clock pin {name} is not at the middle of the inner edge")
        for layer in layout.special_layers | layout.net_layers:
            if layer_number(layer) > TOP_LAYER:
                self.fail(f"wires on {layer}, above M{TOP_LAYER}")
        for net, pins in layout.nets.items():
            ports = [pin for inst, pin in pins if inst == "PIN"]
            if len(ports) > 1:
                self.fail(f"net {net} joins the ports {' '.join(ports)}, a feedthrough")
        self.note(f"{len(layout.pins)} pins")

    # CELLS
    def check_thresholds(self, layout):
        counts = collections.Counter()
        for master, _ in layout.components.values():
            match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if match and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                counts[match.group(1)] += 1
        total = sum(counts.values())
        share = counts["SL"] / total if total else 0.0
        self.note(f"SLVT {100 * share:.1f}% of {total} cells")
        if share > SLVT_LIMIT:
            self.fail(f"SLVT is {100 * share:.1f}% of the cells, over {100 * SLVT_LIMIT:.0f}%")

    # SCAN
    def check_chains(self, layout):
        sinks = collections.defaultdict(list)
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                sinks[net].append((inst, pin))
        pin_net = {(inst, pin): net for net, pins in layout.nets.items() for inst, pin in pins}
        scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}

        def next_stops(net):
            """SI pins of scan flops and output ports reached from a net through buffers and inverters."""
            found, seen, queue = [], set(), [net]
            while queue:
                current = queue.pop()
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in sinks[current]:
                    if inst == "PIN":
                        if layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                            found.append(("PIN", pin))
                        continue
                    master = layout.components.get(inst, ("", None))[0]
                    if inst in scan_flops and pin == "SI":
                        found.append((inst, pin))
                    elif master.startswith(PASS_CELLS) and pin == "A":
                        output = pin_net.get((inst, "Y"))
                        if output:
                            queue.append(output)
            return found

        count = int(self.settings["scan_chains"])
        limit = int(self.settings["scan_chain_limit"])
        in_port, out_port = self.settings["scan_in_port"], self.settings["scan_out_port"]
        skip = self.settings["scan_skip"]
        chained = set()
        longest = 0
        for k in range(count):
            port = f"{in_port}[{k}]"
            pin = layout.pins.get(port) or layout.pins.get(f"{in_port}\\[{k}\\]")
            if not pin or not pin["net"]:
                self.fail(f"chain {k}: no net on {port}")
                continue
            stops = next_stops(pin["net"])
            length = 0
            last = None
            while True:
                flops = [stop for stop in stops if stop[0] != "PIN"]
                ports = [stop for stop in stops if stop[0] == "PIN"]
                if len(flops) > 1:
                    self.fail(f"chain {k}: {last or port} feeds {len(flops)} scan inputs")
                    break
                if not flops:
                    expected = {f"{out_port}[{k}]", f"{out_port}\\[{k}\\]"}
                    if not any(stop[1] in expected for stop in ports):
                        self.fail(f"chain {k}: ends at {[s[1] for s in ports] or 'nothing'}, not {out_port}[{k}]")
                    break
                flop = flops[0][0]
                if flop in chained:
                    self.fail(f"chain {k}: {flop} is reached twice")
                    break
                chained.add(flop)
                length += 1
                last = flop
                stops = next_stops(pin_net.get((flop, "QN"), ""))
            longest = max(longest, length)
            if length > min(limit, CHAIN_LIMIT):
                self.fail(f"chain {k}: {length} flops, over {min(limit, CHAIN_LIMIT)}")
            if last and any(fnmatch.fnmatchcase(last, p) for p in skip):
                self.fail(f"chain {k}: ends on the synchronizer stage {last}")
        missing = scan_flops - chained
        if missing:
            self.fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
        self.note(f"{len(chained)} scan flops in {count} chains, the longest {longest}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(kit, "fakeram*.lef"))
    checker = Checker(read_setup(arguments.setup), read_lef_sizes(lefs))
    checker.check_settings()

    floorplan = Def(arguments.floorplan)
    print(f"floorplan {arguments.floorplan}")
    checker.check_floorplan(floorplan)

    placed = Def(arguments.placed)
    print(f"placed {arguments.placed}")
    checker.check_pins(placed)
    checker.check_thresholds(placed)
    checker.check_chains(placed)

    print(f"check_floorplan: {len(checker.failures)} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
