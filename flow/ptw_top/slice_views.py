#!/usr/bin/env python3
"""Run-time copy of a ptw_slice Liberty view for the top's clock tree and repair.

A view written from the routed slice carries the slice's own clock tree in
its arcs and gives its insertion as min and max clock tree paths; it is
copied unchanged. A view written from the placed slice has an ideal clock,
so a top balanced to it would see every slice register at the clock pin.
Until the slice's views are written again, the copy adds the insertion that
the slice's clock tree gave after global route to every arc of the clock
(clock to output later, setup earlier, hold later), and gives the clock pins
the load of the tree's root buffer instead of the unbuffered net.
"""
import argparse
import re
import sys

# slice clock tree after global route, in ps: min, max
PLACED_INSERTION = {
    "slow": {"clk": (238.2, 286.1), "ring_clk": (89.5, 91.6)},
    "fast": {"clk": (142.1, 177.3), "ring_clk": (51.0, 53.0)},
}
ROOT_BUFFER_LOAD = 5.0


def timing_groups(lines):
    """Yield (start, end) line ranges of every timing() group."""
    index = 0
    while index < len(lines):
        if re.match(r"\s*timing\(\)\s*\{", lines[index]):
            depth = 0
            start = index
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0:
                    break
                index += 1
            yield start, index
        index += 1


def shift_values(line, amount):
    match = re.match(r'(\s*values\(")([^"]*)("\);.*)', line)
    if not match:
        return line
    numbers = [float(value) + amount for value in match.group(2).split(",")]
    return match.group(1) + ",".join("%.5f" % value for value in numbers) + match.group(3) + "\n"


def tree_paths(text):
    """{clock pin: (min, max)} from the clock tree paths of the view."""
    found = {}
    for match in re.finditer(r'pin\("(\w+)"\)\s*\{\s*direction : input;\s*clock : true;', text):
        body = text[match.end():text.find("\n    pin(", match.end())]
        values = {}
        for side in ("min", "max"):
            path = re.search(r"timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([^\"]+)\"\)" % side,
                             body)
            if path:
                values[side] = float(path.group(1))
        if len(values) == 2:
            found[match.group(1)] = (values["min"], values["max"])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(PLACED_INSERTION))
    parser.add_argument("--out", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    insertion = tree_paths(text)
    if insertion:
        source = "clock tree paths of %s" % args.lib
        if set(insertion) != {"clk", "ring_clk"}:
            sys.exit("slice_views: %s gives clock tree paths for %s only" % (args.lib, sorted(insertion)))
        out_text = text
    else:
        source = "the slice's clock tree after global route (the view has an ideal clock)"
        insertion = PLACED_INSERTION[args.corner]
        lines = text.splitlines(keepends=True)
        changed = 0
        for start, end in timing_groups(lines):
            group = "".join(lines[start:end + 1])
            related = re.search(r'related_pin : "(\w+)"', group)
            kind = re.search(r"timing_type : (\w+);", group)
            if not related or not kind or related.group(1) not in insertion:
                continue
            low, high = insertion[related.group(1)]
            mean = (low + high) / 2
            if kind.group(1) == "rising_edge":
                tables, amount = ("cell_rise", "cell_fall"), mean
            elif kind.group(1) == "setup_rising":
                tables, amount = ("rise_constraint", "fall_constraint"), -mean
            elif kind.group(1) == "hold_rising":
                tables, amount = ("rise_constraint", "fall_constraint"), mean
            else:
                sys.exit("slice_views: unexpected timing type %s in %s" % (kind.group(1), args.lib))
            table = None
            for index in range(start, end + 1):
                opening = re.match(r"\s*(\w+)\(\w*\)\s*\{", lines[index])
                if opening:
                    table = opening.group(1)
                elif table in tables and "values(" in lines[index]:
                    lines[index] = shift_values(lines[index], amount)
                    changed += 1
        if not changed:
            sys.exit("slice_views: no arc of a clock found in %s" % args.lib)
        out_text = "".join(lines)
        for pin in insertion:
            pattern = r'(pin\("%s"\)\s*\{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+;' % pin
            out_text, count = re.subn(pattern, r"\g<1>%.4f;" % ROOT_BUFFER_LOAD, out_text)
            if count != 1:
                sys.exit("slice_views: clock pin %s not found in %s" % (pin, args.lib))

    open(args.out, "w").write(out_text)
    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/ptw_top/slice_views.py from %s\n" % source)
        for pin in sorted(insertion):
            tcl.write("set slice_insertion(%s,%s) {%.1f %.1f}\n" % (args.corner, pin, *insertion[pin]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
