import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    print(f"bench: {message}", file=sys.stderr)
    sys.exit(1)


def read_modules(paths):
    """Ports and instances of each module in the netlists."""
    modules = {}
    for path in paths:
        module = None
        for line in Path(path).read_text().splitlines():
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                modules[module] = {"ports": [], "instances": {}}
                continue
            if module is None:
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            port = PORT.match(line)
            if port:
                direction, high, low, names = port.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                for name in names.split(","):
                    modules[module]["ports"].append((direction, name.strip(), width))
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                name = instance.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                modules[module]["instances"][name] = instance.group(1)
    return modules


def read_chains(path):
    """Chains of one level: own chains as element lists, the others as
    (partition instance, partition chain)."""
    own = {}
    through = {}
    chain = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 5 and words[2] == "through":
            through[int(words[1])] = (words[3], int(words[4]))
            chain = None
        elif words[0] == "chain":
            chain = int(words[1])
            own[chain] = []
        elif words[0] in ("flop", "lockup") and chain is not None:
            # database names escape the brackets of flattened names
            own[chain].append((words[0], words[1].replace("\\", "")))
        else:
            fail(f"{path}: cannot read '{line}'")
    return own, through


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, action="append",
                        help="MODULE=FILE, the level's own chain order first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]

    orders = {}
    for item in args.chains:
        module, path = item.split("=", 1)
        if not Path(path).is_file():
            fail(f"no chain order {path}")
        orders[module] = read_chains(path)
    own, through = orders[args.top]

    # every chain as a list of (kind, hierarchical name)
    chains = {}
    for index, elements in own.items():
        chains[index] = [(kind, [name]) for kind, name in elements]
    for index, (instance, bit) in through.items():
        module = top["instances"].get(instance)
        if module not in orders:
            fail(f"chain {index} runs through {instance}, whose module {module} has no chain order")
        if bit not in orders[module][0]:
            fail(f"{module} has no chain {bit}")
        chains[index] = [(kind, [instance, name]) for kind, name in orders[module][0][bit]]
    if not chains:
        fail("the level has no scan chains")

    # each element must exist in the netlist
    for index, elements in chains.items():
        for kind, path in elements:
            scope = top
            for name in path[:-1]:
                scope = modules.get(scope["instances"].get(name), {"instances": {}})
            if path[-1] not in scope["instances"]:
                fail(f"chain {index}: {'.'.join(path)} is not in the netlist")

    ports = {name: (direction, width) for direction, name, width in top["ports"]}
    for name in ("core_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
    count = max(ports["scan_in"][1], 1)
    if sorted(chains) != list(range(count)):
        fail(f"chain order covers chains {sorted(chains)}, the level has scan_in[{count - 1}:0]")

    lengths = [sum(kind == "flop" for kind, _ in chains[index]) for index in range(count)]
    if min(lengths) == 0:
        fail(f"chain {lengths.index(0)} has no flops")
    cycles = 2 * max(lengths) + 16

    connections = []
    for direction, name, width in top["ports"]:
        if name == "core_clk":
            connections.append(f".{name}(core_clk)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")

    text = []
    emit = text.append
    emit("module scan_tb;")
    emit(f"  localparam int CHAINS = {count};")
    emit(f"  localparam int CYCLES = {cycles};")
    emit("  localparam int STATE_CHECKS = 16;")
    emit(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};")
    emit("  logic core_clk = 0;")
    emit("  logic [CHAINS-1:0] scan_in = '0;")
    emit("  wire [CHAINS-1:0] scan_out;")
    emit("  bit history [CHAINS][CYCLES];")
    emit("  int errors = 0;")
    emit("  int checks = 0;")
    emit(f"  bit [31:0] state = 32'd{(args.seed * 2654435761) & 0xffffffff or 1};")
    emit("")
    emit(f"  {args.top} dut (")
    emit("    " + ",\n    ".join(connections))
    emit("  );")
    emit("")
    emit("  function automatic bit expected(int chain, int cycle, int position);")
    emit("    // every SDFH stage inverts, lockup latches do not")
    emit("    return history[chain][cycle - position] ^ bit'((position + 1) % 2);")
    emit("  endfunction")
    emit("")
    emit("  function automatic void report(int cycle, int chain, int position, string name);")
    emit("    errors++;")
    emit("    if (errors <= 20)")
    emit("      $display(\"error: chain %0d flop %0d (%s) is wrong after shift %0d\", chain, position, name, cycle);")
    emit("  endfunction")
    emit("")
    emit("  // Each flop must hold its own bit of the pattern. A flop in the wrong place")
    emit("  // of its chain passes a check by chance, so the states are checked after")
    emit("  // each of the last shifts. The checks stand in processes of their own on")
    emit("  // the falling clock, because inlined into the process that drives the clock")
    emit("  // they make one function too large for the assembler. Chains through a")
    emit("  // partition are checked at the ports only, as the partition's own run")
    emit("  // checks their flops, and references into the partitions slow the")
    emit("  // compiler past its time limit.")
    for index in sorted(own):
        flops = [path for kind, path in chains[index] if kind == "flop"]
        for first in range(0, len(flops), 1000):
            group = f"{index}_{first}"
            emit(f"  int shift_{group} = 0;")
            emit("  initial forever begin")
            emit("    @(negedge core_clk);")
            emit(f"    if (shift_{group} >= CYCLES - STATE_CHECKS) begin")
            for position, path in enumerate(flops[first:first + 1000], first):
                hierarchy = ".".join(["dut"] + [reference(name) for name in path])
                emit(f"      if ({hierarchy}.QN !== expected({index}, shift_{group}, {position}))")
                emit(f"        report(shift_{group}, {index}, {position}, \"{'.'.join(path)}\");")
            emit(f"      checks += {len(flops[first:first + 1000])};")
            emit("    end")
            emit(f"    shift_{group}++;")
            emit("  end")
            emit("")
    emit("  initial begin")
    emit("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    emit("      for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("        state ^= state << 13;")
    emit("        state ^= state >> 17;")
    emit("        state ^= state << 5;")
    emit("        history[chain][cycle] = state[0];")
    emit("        scan_in[chain] = state[0];")
    emit("      end")
    emit("      #5 core_clk = 1;")
    emit("      #5 core_clk = 0;")
    emit("      for (int chain = 0; chain < CHAINS; chain++) begin")
    emit("        if (cycle >= LENGTH[chain] - 1) begin")
    emit("          checks++;")
    emit("          if (scan_out[chain] !== expected(chain, cycle, LENGTH[chain] - 1)) begin")
    emit("            errors++;")
    emit("            if (errors <= 20)")
    emit("              $display(\"error: scan_out[%0d] is %b after shift %0d\", chain, scan_out[chain], cycle);")
    emit("          end")
    emit("        end")
    emit("      end")
    emit("    end")
    emit("    #1;")
    emit("")
    emit("    if (errors == 0 && checks > 0)")
    emit("      $display(\"SCAN PASS %0d chains, %0d checks\", CHAINS, checks);")
    emit("    else")
    emit("      $display(\"SCAN FAIL %0d errors in %0d checks\", errors, checks);")
    emit("    $finish;")
    emit("  end")
    emit("endmodule")

    Path(args.bench).write_text("\n".join(text) + "\n")
    print(f"bench: {count} chains of {', '.join(map(str, lengths))} flops, {cycles} shifts")


if __name__ == "__main__":
    main()
