#!/usr/bin/env python3
"""Sum a global-route congestion report by place and by net class.

Reads the marker report that OpenROAD's global_route writes with
-congestion_report_file, and sums the overflow of its entries by
direction, by place (the walker band, the north or south slice row) and by
whether the cell had any capacity, then counts entries by the class of
each net that they name. The router lists at most 20,000 cells, so the
sums cover the listed cells only; the script says how many it read.

usage: congestion_classes.py REPORT BAND_BOTTOM_UM BAND_TOP_UM
"""
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")


def net_class(name):
    name = name.removeprefix("net:")
    if re.fullmatch(r"net\d+", name):
        return "netNNN (nets made by repair)"
    head = name.split("/")[0] if "/" in name else name
    match = re.match(r"[A-Za-z_]+", head.replace("\\", ""))
    return match.group(0) if match else head


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, band_bottom, band_top = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    text = open(path).read()
    entries = ENTRY.findall(text)
    headers = text.count("violation type:")
    if not entries or len(entries) != headers:
        sys.exit(f"FAIL {path}: read {len(entries)} of {headers} entries")
    by_place = collections.Counter()
    by_class = collections.Counter()
    for direction, sources, capacity, _, overflow, _, y1, _, y2 in entries:
        y = (float(y1) + float(y2)) / 2
        place = "band" if band_bottom <= y <= band_top else ("south row" if y < band_bottom else "north row")
        kind = "no capacity" if capacity == "0" else "some capacity"
        by_place[(direction, place, kind)] += int(overflow)
        for name in sources.split():
            by_class[(direction, net_class(name))] += 1
    print(f"{len(entries)} cells listed in {path}")
    print("overflow by direction, place and capacity")
    for (direction, place, kind), total in by_place.most_common():
        print(f"  {direction:10s} {place:9s} {kind:13s} {total:7d}")
    print("entries naming each net class (first 20)")
    for (direction, name), count in by_class.most_common(20):
        print(f"  {direction:10s} {name:34s} {count:7d}")


if __name__ == "__main__":
    main()
