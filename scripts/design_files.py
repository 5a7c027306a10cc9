"""Prints the RTL files of a design JSON, in order, for make."""
import json
import sys

with open(sys.argv[1]) as handle:
    print(" ".join(json.load(handle)["files"]))
