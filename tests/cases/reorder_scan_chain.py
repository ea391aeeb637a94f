import re
import sys
from pathlib import Path

# Two neighbouring flops of a chain change places in a netlist, so that the
# chain keeps its length and its output stream but not the order that the
# flow wrote. The scan shift simulation must report the two flops.
order_file, netlist_file, out_file = sys.argv[1:]

chain = None
flops = {}
for line in Path(order_file).read_text().splitlines():
    words = line.split()
    if words and words[0] == "chain" and "through" not in words:
        chain = int(words[1])
        flops[chain] = []
    elif words and words[0] in ("flop", "lockup") and chain is not None:
        flops[chain].append((words[0], words[1].replace("\\", "")))
chain = next(index for index, elements in sorted(flops.items()) if len(elements) >= 8)
elements = flops[chain]
middle = len(elements) // 2
while any(kind != "flop" for kind, _ in elements[middle - 1:middle + 3]):
    middle += 1
_, first, second, after = [name for _, name in elements[middle - 1:middle + 3]]

lines = Path(netlist_file).read_text().splitlines(keepends=True)


def scan_input(name):
    """Line number and net of an instance's SI connection."""
    declared = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(declared) + r"\s*\(")
    start = next(number for number, line in enumerate(lines) if pattern.match(line))
    for number in range(start, len(lines)):
        found = re.search(r"\.SI\(([^()]*)\)", lines[number])
        if found:
            return number, found.group(1)
        if lines[number].rstrip().endswith(");"):
            break
    raise SystemExit(f"reorder: {name} has no SI")


# A -> first -> second -> after becomes A -> second -> first -> after
(first_line, first_net), (second_line, second_net), (after_line, after_net) = \
    scan_input(first), scan_input(second), scan_input(after)
for number, net in ((second_line, first_net), (first_line, after_net), (after_line, second_net)):
    lines[number] = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({net})", lines[number])
Path(out_file).write_text("".join(lines))
print(f"chain {chain}")
print(f"moved {first}")
print(f"moved {second}")
