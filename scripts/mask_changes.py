import argparse
import collections
import hashlib
import os
import re
import sys
import time

import base_digest

GROUPS = ("base", "metal", "all")


def fail(message):
    print(f"mask_changes: {message}", file=sys.stderr)
    sys.exit(1)


# LAYER NAMES
def layer_names():
    names, kinds = base_digest.layer_kinds()
    purposes = {}
    with open(base_digest.require(base_digest.LAYER_MAP)) as handle:
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", handle.read()):
            purposes.setdefault((int(layer), int(datatype)), " ".join(name.split()))
    return names, kinds, purposes


def held_layers(tokens, names, kinds):
    held = set()
    for token in tokens:
        if token == "all":
            return None
        if token == "base":
            held |= {layer for layer, (kind, _) in kinds.items() if kind == "layer"}
        elif token == "metal":
            held |= {layer for layer, (kind, _) in kinds.items() if kind == "metal"}
        else:
            numbers = {layer for layer, name in names.items() if name == token}
            if not numbers:
                fail(f"held layer {token} is not in {base_digest.LAYER_MAP} and is none of {', '.join(GROUPS)}")
            held |= numbers
    return held


# CHECKSUMS
# The same sums as the base digest's, on every layer of the file. Each cell also keeps its placements with
# the transform written out, so that a changed layer can be followed down to the cells that differ.
class Masks:
    def __init__(self, path, name=None):
        import klayout.db as db

        self.layout = db.Layout()
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing input {path}")
        self.layout.read(path)
        tops = self.layout.top_cells()
        if name:
            if not self.layout.has_cell(name):
                fail(f"{path}: no cell {name}")
            self.top = self.layout.cell(name).cell_index()
        elif len(tops) == 1:
            self.top = tops[0].cell_index()
        else:
            fail(f"{path}: {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), not one")

        self.indexes = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.indexes[(info.layer, info.datatype)] = index

        self.sums = {}
        self.placements = {}
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            placed = []
            for instance in cell.each_inst():
                copies = instance.na * instance.nb if instance.is_regular_array() else 1
                placed.append((instance.cell_index, base_digest.instance_text(instance), copies))
            self.placements[cell_index] = placed

            own = {key: sorted(base_digest.shape_text(shape) for shape in cell.shapes(index).each())
                   for key, index in self.indexes.items()}
            counts = {key: len(shapes) for key, shapes in own.items()}
            children = collections.defaultdict(list)
            for child, text, copies in placed:
                for key, (digest, count) in self.sums[child].items():
                    children[key].append(f"{digest} {text}")
                    counts[key] += count * copies
            result = {}
            for key in self.indexes:
                if not own[key] and not children[key]:
                    continue
                hasher = hashlib.sha256()
                hasher.update("\n".join(own[key]).encode())
                hasher.update(b"\n#\n")
                hasher.update("\n".join(sorted(children[key])).encode())
                result[key] = (hasher.hexdigest(), counts[key])
            self.sums[cell_index] = result

    def total(self, key):
        return self.sums[self.top].get(key, (None, 0))

    def own(self, cell_index, key):
        if key not in self.indexes:
            return collections.Counter()
        shapes = self.layout.cell(cell_index).shapes(self.indexes[key])
        return collections.Counter(base_digest.shape_text(shape) for shape in shapes.each())

    def children(self, cell_index, key):
        found = collections.defaultdict(list)
        for child, text, copies in self.placements[cell_index]:
            if key in self.sums[child]:
                found[(self.layout.cell(child).name, text)].append((child, copies))
        return found


# DIFFERENCE
# Shapes removed and added on one layer, counted over the hierarchy. Placements are matched by the child
# cell's name and transform, and a matched pair whose sums differ is compared one level down.
def difference(before, after, key, cell_before, cell_after, memo):
    if (cell_before, cell_after) in memo:
        return memo[(cell_before, cell_after)]
    own_before, own_after = before.own(cell_before, key), after.own(cell_after, key)
    removed = sum((own_before - own_after).values())
    added = sum((own_after - own_before).values())

    placed_before, placed_after = before.children(cell_before, key), after.children(cell_after, key)
    for place in set(placed_before) | set(placed_after):
        old, new = placed_before.get(place, []), placed_after.get(place, [])
        for (child_before, copies), (child_after, _) in zip(old, new):
            if before.sums[child_before][key][0] != after.sums[child_after][key][0]:
                less, more = difference(before, after, key, child_before, child_after, memo)
                removed += less * copies
                added += more * copies
        for child, copies in old[len(new):]:
            removed += before.sums[child][key][1] * copies
        for child, copies in new[len(old):]:
            added += after.sums[child][key][1] * copies
    memo[(cell_before, cell_after)] = (removed, added)
    return removed, added


# TABLE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--name", required=True)
    parser.add_argument("--held", default="", help="layer names, or base, metal or all")
    parser.add_argument("--cell", help="compare this cell of both files in place of their top cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    names, kinds, purposes = layer_names()
    held = held_layers(args.held.split(), names, kinds)
    before, after = Masks(args.before, args.cell), Masks(args.after, args.cell)
    if before.layout.dbu != after.layout.dbu:
        fail(f"database units {before.layout.dbu:.9g} in {args.before} and {after.layout.dbu:.9g} in {args.after}")
    read = time.time()

    rows = []
    changed = []
    broken = []
    for key in sorted(set(before.indexes) | set(after.indexes)):
        layer, datatype = key
        name = purposes.get(key) or names.get(layer, "(not in the layer map)")
        is_held = held is None or layer in held
        (digest, count), (new_digest, new_count) = before.total(key), after.total(key)
        removed = added = 0
        result = "unchanged"
        if digest != new_digest:
            removed, added = difference(before, after, key, before.top, after.top, {})
            result = "changed, held" if is_held else "changed"
            changed.append(f"{layer}/{datatype} {name}")
            if is_held:
                broken.append(f"{layer}/{datatype} {name}")
        rows.append((f"{layer}/{datatype}", name, "yes" if is_held else "no", count, new_count, removed, added, result))
    compared = time.time()

    headings = ("Layer", "Name", "Held", "Before", "After", "Removed", "Added", "Result")
    widths = [max(len(str(row[column])) for row in rows + [headings]) for column in range(len(headings))]
    lines = [f"masks {args.name}: {args.before} against {args.after}",
             f"masks {args.name}: cells {before.layout.cell(before.top).name} and {after.layout.cell(after.top).name}",
             ""]
    for row in [headings] + rows:
        cells = [str(value).rjust(width) if isinstance(value, int) else str(value).ljust(width)
                 for value, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    lines.append("")
    lines.append(f"masks {args.name}: read in {read - started:.1f} s, compared in {compared - read:.1f} s")
    if broken:
        lines.append(f"FAIL masks {args.name}: {len(changed)} of {len(rows)} layers changed, "
                     f"held layers changed: {', '.join(broken)}")
    else:
        lines.append(f"masks {args.name}: {len(changed)} of {len(rows)} layers changed"
                     + (f" ({', '.join(changed)})" if changed else "") + ", no held layer changed")

    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if broken:
        sys.exit(1)


if __name__ == "__main__":
    main()
