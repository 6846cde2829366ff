"""Gives each signal pin of the slice's abstract the M5 wire that runs on
from it inside the slice.

write_abstract_lef keeps a pin's own net's metal in the obstructions. On
M5 every signal pin is a short stub at the slice's edge, and the slice's
wire of the same net runs on from it along the same track: an obstruction
rectangle of the pin's width that overlaps the pin. A top wire that ends
on the pin then ends against that obstruction, and the router's end-of-line
keep-out rule (LEF58_EOLKEEPOUT on M5) marks it, though both shapes are one
net. Top run 12 left 1,387 such markers, one pair at most pins. This script
moves each such rectangle from the obstructions into the pin's port, where
it is the same net's metal, as it is in the layout.

usage: abstract_pins.py IN.lef OUT.lef

Fails on a LEF without an OBS section or signal pins, on a rectangle that
it cannot read, and when no rectangle moves.
"""
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
EPS = 1e-6


def fail(message):
    sys.exit(f"abstract_pins.py: {message}")


def rect_of(line):
    match = RECT.match(line)
    if not match:
        fail(f"unread rectangle line: {line!r}")
    return tuple(float(value) for value in match.groups())


def main(source, target):
    lines = open(source).read().split("\n")
    try:
        obs_start = lines.index("  OBS")
        obs_end = lines.index("  END", obs_start)
    except ValueError:
        fail(f"{source} has no OBS section")

    # M5 obstruction rectangles, by line index
    obstructions = {}
    layer = None
    for index in range(obs_start + 1, obs_end):
        line = lines[index]
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        if "RECT" in line:
            rect = rect_of(line)
            if layer == "M5":
                obstructions[index] = rect
        elif line.strip():
            fail(f"unread obstruction line: {line!r}")

    # signal pins with M5 shapes: each rectangle line that ends a port's M5 list
    moved = {}
    pins = 0
    index = 0
    while index < obs_start:
        match = re.match(r"^  PIN (\S+)$", lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        end = lines.index(f"  END {name}", index)
        body = lines[index:end]
        if "    USE SIGNAL ;" not in body and "    USE CLOCK ;" not in body:
            index = end
            continue
        pins += 1
        layer = None
        for offset, line in enumerate(body):
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            if "RECT" not in line or layer != "M5":
                continue
            x1, y1, x2, y2 = rect_of(line)
            for obs_index, (ox1, oy1, ox2, oy2) in obstructions.items():
                if obs_index in moved:
                    continue
                same_track = abs(ox1 - x1) < EPS and abs(ox2 - x2) < EPS
                overlaps = oy1 <= y2 + EPS and oy2 >= y1 - EPS
                if same_track and overlaps:
                    moved[obs_index] = index + offset
        index = end

    if not pins:
        fail(f"{source} has no signal pins")
    if not moved:
        fail("no obstruction rectangle lies on a signal pin's M5 track")

    # write: moved rectangles follow their pin's rectangle, and leave the OBS
    after = {}
    for obs_index, pin_line in moved.items():
        after.setdefault(pin_line, []).append(lines[obs_index])
    out = []
    for index, line in enumerate(lines):
        if index in moved:
            continue
        out.append(line)
        for extra in after.get(index, []):
            x1, y1, x2, y2 = rect_of(extra)
            out.append(f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;")
    open(target, "w").write("\n".join(out))
    print(f"abstract_pins.py: {len(moved)} M5 obstruction rectangles moved into {pins} signal pins")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: abstract_pins.py IN.lef OUT.lef")
    main(sys.argv[1], sys.argv[2])
