import sys

source, chain, position, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
with open(source) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle]
index = {(row[0], row[1]): number for number, row in enumerate(rows)}
first = index[(chain, str(position))]
second = index[(chain, str(position + 1))]
rows[first][2], rows[second][2] = rows[second][2], rows[first][2]
with open(out, "w") as handle:
    handle.write("\n".join("\t".join(row) for row in rows) + "\n")
