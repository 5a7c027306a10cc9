"""Writes a small slice layout that breaks the floorplan and scan targets, for check_floorplan.py to refuse.

It has an SRAM turned by 90 degrees with a row through its halo, a lookup pin on the inner edge, a clock pin
at the corner, a pin on M7, a utilization far from 53% and one scan chain of 401 flops.
"""
import os
import sys

UNITS = 1000
FLOPS = 401


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN mcl_slice ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {60 * UNITS} {60 * UNITS} ) ;"]
    lines.append(f"ROW row_0 asap7sc7p5t 540 {20 * UNITS} N DO 1000 BY 1 STEP 54 0 ;")

    components = [f"- u_node0.u_ram fakeram_256x64 + FIRM ( {10 * UNITS} {10 * UNITS} ) E ;"]
    for k in range(FLOPS):
        x = 1000 + (k % 40) * 1350
        y = 50000 + (k // 40) * 270
        components.append(f"- chain_{k} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")

    pins = [
        ("scan_in[0]", "INPUT", "M4", 0, 30000),
        ("scan_out[0]", "OUTPUT", "M4", 0, 31000),
        ("lkp_req_valid", "INPUT", "M4", 60000, 30000),
        ("core_clk", "INPUT", "M4", 60000, 59000),
        ("mreq_valid", "OUTPUT", "M7", 60000, 20000),
    ]
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y in pins:
        lines.append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")

    nets = [f"- scan_in[0] ( PIN scan_in[0] ) ( chain_0 SI ) ;"]
    for k in range(FLOPS - 1):
        nets.append(f"- link_{k} ( chain_{k} QN ) ( chain_{k + 1} SI ) ;")
    nets.append(f"- scan_out[0] ( chain_{FLOPS - 1} QN ) ( PIN scan_out[0] ) ;")
    lines.append(f"NETS {len(nets)} ;")
    lines += nets
    lines.append("END NETS")
    lines.append("END DESIGN")

    text = "\n".join(lines) + "\n"
    for name in ("floorplan.def", "placed.def"):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
