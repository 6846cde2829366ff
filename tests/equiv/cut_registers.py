#!/usr/bin/env python3
import re
import sys

source, target, name = sys.argv[1:4]
cut_points = [item for item in sys.argv[4:] if not item.startswith("+")]
observed = [item[1:] for item in sys.argv[4:] if item.startswith("+")]
text = open(source).read()
lines = text.split("\n")
start = next(i for i, line in enumerate(lines) if line.startswith("module "))
end = next(i for i in range(start, len(lines)) if lines[i] == "end")
body = lines[start + 1:end]

widths = {}
port_count = 0
for line in body:
    match = re.match(r"\s+wire (?:width (\d+) )?(?:(?:input|output|inout) (\d+) )?(\S+)$", line)
    if match:
        widths[match.group(3)] = int(match.group(1) or 1)
        if match.group(2):
            port_count = max(port_count, int(match.group(2)))


def width_of(signal):
    match = re.fullmatch(r"(\S+) \[(\d+)(?::(\d+))?\]", signal)
    if match:
        return int(match.group(2)) - int(match.group(3) or match.group(2)) + 1, match.group(1) + "[" + \
            match.group(2) + (":" + match.group(3) if match.group(3) else "") + "]"
    if signal in widths:
        return widths[signal], signal
    sys.exit(f"register output {signal} is neither a wire nor a slice of one")


# every register becomes a state input and a next-state output
output = []
new_wires = []
new_cells = []
registers = 0
i = 0
while i < len(body):
    line = body[i]
    if line.startswith("  cell $dff ") or line.startswith("  cell $dffe "):
        j = i
        while body[j] != "  end":
            j += 1
        pins = dict(re.match(r"\s+connect \\(\S+) (.+)$", item).groups() for item in body[i:j]
                    if item.strip().startswith("connect"))
        while output and output[-1].startswith("  attribute"):
            output.pop()
        width, key = width_of(pins["Q"])
        key = key.lstrip("\\")
        port_count += 1
        new_wires.append(f"  wire width {width} input {port_count} \\state.{key}")
        port_count += 1
        new_wires.append(f"  wire width {width} output {port_count} \\next.{key}")
        new_cells.append(f"  connect {pins['Q']} \\state.{key}")
        if line.startswith("  cell $dffe "):
            new_cells += [f"  cell $mux $next${registers}", f"    parameter \\WIDTH {width}",
                          f"    connect \\A \\state.{key}", f"    connect \\B {pins['D']}",
                          f"    connect \\S {pins['EN']}", f"    connect \\Y \\next.{key}", "  end"]
        else:
            new_cells.append(f"  connect \\next.{key} {pins['D']}")
        registers += 1
        i = j + 1
        continue
    output.append(line)
    i += 1

# a cut point drives a check output, and both designs read it from one common input
for item in cut_points:
    wire, _, alias = item.partition("=")
    alias = alias or wire
    pattern = re.compile(r"(    connect \\(?:Y|Q) )\\" + re.escape(wire) + r"( \[\d+\])?$")
    drivers = [index for index, line in enumerate(output) if pattern.fullmatch(line)]
    if not drivers:
        sys.exit(f"cut point {wire}: no driver")
    for index in drivers:
        match = pattern.fullmatch(output[index])
        output[index] = match.group(1) + "\\cut_driver." + alias + (match.group(2) or "")
    declaration = next(index for index, line in enumerate(output)
                       if re.fullmatch(r"  wire (width \d+ )?\\" + re.escape(wire), line))
    width = widths["\\" + wire]
    port_count += 2
    output[declaration] += f"\n  wire width {width} input {port_count - 1} \\cut.{alias}" \
        f"\n  wire width {width} output {port_count} \\cut_driver.{alias}"
    new_cells.append(f"  connect \\{wire} \\cut.{alias}")

# an observed wire drives a check output of its own
for wire in observed:
    port_count += 1
    width = widths["\\" + wire]
    new_wires.append(f"  wire width {width} output {port_count} \\observe.{wire}")
    new_cells.append(f"  connect \\observe.{wire} \\{wire}")

result = lines[:start] + [f"module \\{name}"] + output + new_wires + new_cells + ["end", ""]
open(target, "w").write("\n".join(result))
print(f"{name}: {registers} registers cut")
