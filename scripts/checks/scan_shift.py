import argparse
import collections
import glob
import os
import re
import sys

from layout import KIT, require

CHAIN_LIMIT = 400
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ")
SUFFIXES = ("L", "SL")


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(require(path)) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "instance", "stored"]:
            sys.exit(f"{path}: unexpected header {header}")
        for line in handle:
            chain, position, instance, stored = line.rstrip("\n").split("\t")
            if stored not in ("same", "inverted"):
                sys.exit(f"{path}: flop {instance} stores '{stored}'")
            chains[int(chain)].append((int(position), instance.replace("\\", ""), stored == "inverted"))
    if not chains:
        sys.exit(f"{path}: no chains")
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(len(flops))):
            sys.exit(f"{path}: chain {chain} has gaps in its positions")
    return dict(sorted(chains.items()))


def cell_models(folder):
    """One file with the kit's models for every threshold. The kit ships RVT models only, so the LVT and SLVT
    cells are copies under their own names. Flop outputs get a delay of one time unit so that, with the
    clock tree in the netlist and no delays of its own, a flop never sees its neighbour's new value."""
    primitives = {}
    modules = []
    sources = sorted(glob.glob(os.path.join(KIT, "verilog", "stdcell", "asap7sc7p5t_*.v")))
    sources.append(os.path.join(KIT, "verilog", "stdcell", "empty.v"))
    for path in sources:
        with open(require(path)) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            body = match.group(0)
            if re.match(r"(DFF|SDF)", match.group(1)):
                body = "\n".join(FLOP_OUTPUT.sub(r"\1buf #1 (\2, ", line) for line in body.split("\n"))
            modules.append(body)
    path = os.path.join(folder, "asap7_cells.v")
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives.values()) + "\n")
        for body in modules:
            out.write(body + "\n")
            for suffix in SUFFIXES:
                out.write(body.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix) + "\n")
    return path


def block_stub(netlist, module, folder):
    """Ports of a hardened block, with nothing behind them."""
    with open(require(netlist)) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % module, text, re.S | re.M)
    if not match:
        sys.exit(f"{netlist}: no module {module}")
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", match.group(2), re.M)
    path = os.path.join(folder, f"{module}_stub.v")
    with open(path, "w") as out:
        out.write(f"module {module} ({match.group(1)});\n")
        out.write("\n".join(declarations) + "\nendmodule\n")
    return path


def testbench(args, chains, folder):
    count = max(chains) + 1
    lengths = [len(chains.get(chain, [])) for chain in range(count)]
    cycles = 2 * max(lengths) + 24
    check_at = max(lengths) + 2
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int CHECK_AT = {check_at};",
        "  localparam int CHECK_CYCLES = 16;",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "",
        "  logic clk = 1'b0;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] history [CYCLES + 1];",
        "  logic [31:0] state = 32'h1d872b41;",
        "  int errors = 0;",
        "  int flops_checked = 0;",
        "",
        "  always #5 clk = !clk;",
        "",
        f"  {args.top} dut (",
    ]
    connections = [f"    .{clock}(clk)" for clock in args.clocks.split(",")]
    connections += [f"    .{reset}(1'b1)" for reset in args.resets.split(",") if reset]
    connections += [f"    .{port}(1'b1)" for port in args.high.split(",")]
    connections += [f"    .{args.scan_in}(scan_in)", f"    .{args.scan_out}(scan_out)"]
    lines += [",\n".join(connections), "  );", ""]
    lines += [
        "  function automatic logic [31:0] next_state(logic [31:0] value);",
        "    value ^= value << 13;",
        "    value ^= value >> 17;",
        "    value ^= value << 5;",
        "    return value;",
        "  endfunction",
        "",
        "  task automatic check_outputs(int n);",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      if (LENGTH[k] > 0 && n - LENGTH[k] + 1 >= 0) begin",
        "        if (scan_out[k] !== history[n - LENGTH[k] + 1][k]) begin",
        "          errors++;",
        "          if (errors <= 20) $display(\"SCAN chain %0d: scan_out %b after edge %0d, expected %b\", k, scan_out[k], n, history[n - LENGTH[k] + 1][k]);",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  task automatic check_flop(int n, int k, int position, logic inverted, logic qn, string name);",
        "    logic stored;",
        "    stored = history[n - position][k] ^ inverted;",
        "    flops_checked++;",
        "    if (qn !== !stored) begin",
        "      errors++;",
        "      if (errors <= 20) $display(\"SCAN chain %0d position %0d (%s): QN %b after edge %0d, expected %b\", k, position, name, qn, n, !stored);",
        "    end",
        "  endtask",
        "",
        "  task automatic check_flops(int n);",
    ]
    for chain, flops in chains.items():
        for position, instance, inverted in flops:
            lines.append(f"    check_flop(n, {chain}, {position}, 1'b{int(inverted)}, dut.\\{instance} .QN, \"{instance}\");")
    lines += [
        "  endtask",
        "",
        "  initial begin",
        "    history[0] = state[CHAINS-1:0];",
        "    scan_in = history[0];",
        "    for (int n = 0; n < CYCLES; n++) begin",
        "      @(negedge clk);",
        "      check_outputs(n);",
        "      if (n >= CHECK_AT && n < CHECK_AT + CHECK_CYCLES) check_flops(n);",
        "      state = next_state(state);",
        "      history[n + 1] = state[CHAINS-1:0];",
        "      scan_in = history[n + 1];",
        "    end",
        "    for (int k = 0; k < CHAINS; k++) $display(\"SCAN chain %0d length %0d\", k, LENGTH[k]);",
        "    $display(\"SCAN %0d chains, %0d cycles, %0d flop states read back, %0d mismatches\", CHAINS, CYCLES, flops_checked, errors);",
        "    if (errors != 0 || flops_checked == 0) $error(\"SCAN FAIL\");",
        "    else $display(\"SCAN PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--resets", default="")
    parser.add_argument("--high", default="scan_en,test_mode")
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--block", nargs=2, metavar=("MODULE", "NETLIST"))
    parser.add_argument("--memory-models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    long_chains = [chain for chain, flops in chains.items() if len(flops) > CHAIN_LIMIT]
    for chain, flops in chains.items():
        print(f"chain {chain:2d}: {len(flops)} flops")
    if long_chains:
        sys.exit(f"chains {long_chains} are longer than {CHAIN_LIMIT} flops")

    files = [cell_models(args.out)]
    files += [require(path) for path in args.memory_models]
    if args.block:
        files.append(block_stub(args.block[1], args.block[0], args.out))
    files.append(require(args.netlist))
    files.append(testbench(args, chains, args.out))
    with open(os.path.join(args.out, "files.f"), "w") as out:
        # Zero-delay run: the cells' timing is left to static timing
        out.write("+nospecify\n")
        out.write("\n".join(files) + "\n")
    print(f"scan_shift: {sum(len(flops) for flops in chains.values())} flops in {len(chains)} chains of {args.chains} "
          f"through {args.netlist}, files in {args.out}")


if __name__ == "__main__":
    main()
