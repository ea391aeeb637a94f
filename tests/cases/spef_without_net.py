"""A copy of a SPEF without the first net of a plain synthesized name, whose
driver the read-back must then report without parasitics. The net's name is
printed.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
names = {}
removed = None
skipping = False
with open(source) as spef, open(target, "w") as out:
    for line in spef:
        entry = re.match(r"^(\*\d+) (_\d+_)$", line.strip())
        if entry:
            names[entry.group(1)] = entry.group(2)
        net = re.match(r"^\*D_NET (\S+) ", line)
        if net and removed is None and names.get(net.group(1), "").startswith("_"):
            removed = names[net.group(1)]
            skipping = True
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False
if removed is None:
    sys.exit("no net of a plain synthesized name in " + source)
print(removed)
