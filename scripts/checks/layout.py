import glob
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import Def, read_lef_sizes, read_setup  # noqa: E402

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
FILL_PREFIXES = ("FILLER", "DECAP")


def kit_lefs():
    cells = sorted(glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    memories = [os.path.join(KIT, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x32")]
    return cells + memories


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"missing input {path}")
    return path


def read_def(path):
    layout = Def(require(path))
    if not layout.components:
        sys.exit(f"{path}: no COMPONENTS section")
    return layout


def is_fill(master):
    return master.startswith(FILL_PREFIXES)
