"""Sign-off outputs in which the top's clock wire into one partition has a
resistive joint, so that the partition is clocked late. The flat timing and
clock tree checks must reject them.
"""
import argparse
import os
import re
import sys

UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def damage(source, target, instance, pin, ohms):
    mapped = {}
    unit = None
    node = None
    changed = 0
    net_has_pin = False
    section = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if words[:1] == ["*R_UNIT"]:
                unit = float(words[1]) * UNITS[words[2].upper()]
            elif words[:1] in (["*NAME_MAP"], ["*PORTS"]):
                section = words[0]
            elif section == "*NAME_MAP" and len(words) == 2:
                mapped[words[1]] = words[0]
            elif words[:1] == ["*D_NET"]:
                node = "%s:%s" % (mapped.get(instance, instance), pin)
                net_has_pin = False
                section = None
            elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                section = words[0]
            elif words[:1] == ["*END"]:
                section = None
            elif section == "*CONN" and len(words) > 1 and words[1] == node:
                net_has_pin = True
            elif section == "*RES" and net_has_pin and len(words) == 4 and node in words[1:3]:
                line = "%s %s %s %g\n" % (words[0], words[1], words[2], ohms / unit)
                changed += 1
            out.write(line)
    if unit is None or not changed:
        sys.exit("no resistor at %s/%s in %s" % (instance, pin, source))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="folder with a sign-off folder for each level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="llr_top")
    parser.add_argument("--instance", default="u_channel0")
    parser.add_argument("--pin", default="core_clk")
    parser.add_argument("--ohms", type=float, default=20000.0)
    args = parser.parse_args()

    damaged = 0
    for level in sorted(os.listdir(args.signoff)):
        layout = os.path.join(args.signoff, level, "layout")
        parasitics = os.path.join(args.signoff, level, "parasitics")
        if not os.path.isdir(layout):
            continue
        for folder in ("layout", "parasitics"):
            os.makedirs(os.path.join(args.out, level, folder), exist_ok=True)
        link = os.path.join(args.out, level, "layout", "final.v")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(layout, "final.v")), link)
        if not os.path.isdir(parasitics):
            continue
        for name in sorted(os.listdir(parasitics)):
            if not re.fullmatch(r"\w+\.spef", name):
                continue
            source = os.path.join(parasitics, name)
            target = os.path.join(args.out, level, "parasitics", name)
            if os.path.lexists(target):
                os.remove(target)
            if level == args.top:
                count = damage(source, target, args.instance, args.pin, args.ohms)
                damaged += 1
                print("%s: %d resistors at %s/%s set to %g ohm" % (target, count, args.instance, args.pin, args.ohms))
            else:
                os.symlink(os.path.abspath(source), target)
    if not damaged:
        sys.exit("no parasitics of %s under %s" % (args.top, args.signoff))


if __name__ == "__main__":
    main()
