#!/usr/bin/env python3
"""Copy a SPEF with one net's resistance and capacitance scaled up.

usage: slow_spef_net.py IN.spef OUT.spef NET FACTOR
"""
import sys


def main():
    source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as stream:
        lines = stream.read().split("\n")

    # the net's name as the file writes it, through the name map if any
    names = {net}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == net:
            names.add(fields[0])
        if line.startswith("*D_NET"):
            break

    scaled = 0
    inside = False
    section = ""
    for index, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] in names
            if inside:
                lines[index] = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}"
                scaled += 1
            continue
        if not inside:
            continue
        if line.startswith("*END"):
            inside = False
        elif line.startswith("*"):
            section = fields[0]
        elif section in ("*CAP", "*RES") and len(fields) >= 3:
            lines[index] = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"])

    if scaled != 1:
        sys.exit(f"slow_spef_net.py: {source} has {scaled} nets named {net}")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))


if __name__ == "__main__":
    main()
