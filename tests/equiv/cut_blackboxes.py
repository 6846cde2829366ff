#!/usr/bin/env python3

import re
import sys

BLACK_BOXES = {
    "fakeram7_128x64": {"out": {"rd_out"}, "skip": {"clk"}},
    "ptw_slice_regs": {
        "out": {"ring_out_valid", "ring_out_data", "slice_enable", "cmd_invalidate", "cmd_bist_start",
                "cmd_bist_abort"},
        "skip": {"clk", "rst_n", "ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data"},
    },
}

source, target, name = sys.argv[1:4]
lines = open(source).read().split("\n")

# the top module's lines, other modules dropped
start = next(i for i, line in enumerate(lines) if line == "module \\ptw_slice")
end = next(i for i in range(start, len(lines)) if lines[i] == "end")
header = lines[:start]
while header and header[-1].startswith("attribute"):
    header.pop()
body = lines[start + 1:end]

widths = {}
port_count = 0
for line in body:
    match = re.match(r"\s+wire (?:width (\d+) )?(?:(?:input|output|inout) (\d+) )?(?:\w+ )*?(\S+)$", line)
    if match and line.strip().startswith("wire"):
        widths[match.group(3)] = int(match.group(1) or 1)
        if match.group(2):
            port_count = max(port_count, int(match.group(2)))

# cell blocks, with their leading attributes
blocks = []
kept = []
i = 0
while i < len(body):
    line = body[i]
    if line.startswith("  cell "):
        j = i
        while j < len(body) and body[j] != "  end":
            j += 1
        attributes = []
        while kept and isinstance(kept[-1], str) and kept[-1].startswith("  attribute"):
            attributes.insert(0, kept.pop())
        blocks.append((attributes, body[i:j + 1]))
        kept.append(("block", len(blocks) - 1))
        i = j + 1
        continue
    kept.append(line)
    i += 1


def connections(block):
    result = {}
    for line in block:
        match = re.match(r"\s+connect \\(\S+) (.+)$", line)
        if match:
            result[match.group(1)] = match.group(2)
    return result


def cell_type(block):
    return block[0].split()[1].lstrip("\\$"), block[0].split()[2]


gates = {}
drop = set()
new_wires = []
new_connects = []
for index, (attributes, block) in enumerate(blocks):
    kind, instance = cell_type(block)
    if kind == "ptw_clock_gate":
        pins = connections(block)
        gates[pins["gated_clk"]] = pins["enable"]
        drop.add(index)
    elif kind in BLACK_BOXES:
        rule = BLACK_BOXES[kind]
        for pin, signal in connections(block).items():
            if pin in rule["skip"]:
                continue
            if signal not in widths:
                sys.exit(f"{instance}.{pin}: connection {signal} is not a plain wire")
            port_count += 1
            port = "\\" + instance.lstrip("\\") + "." + pin
            direction = "input" if pin in rule["out"] else "output"
            new_wires.append(f"  wire width {widths[signal]} {direction} {port_count} {port}")
            if direction == "input":
                new_connects.append(f"  connect {signal} {port}")
            else:
                new_connects.append(f"  connect {port} {signal}")
        drop.add(index)

# registers behind a gate take its enable on the main clock, which is what the gate's latch
# passes at every rising edge
converted = 0
for index, (attributes, block) in enumerate(blocks):
    if index in drop:
        continue
    pins = connections(block)
    if "CLK" in pins and pins["CLK"] in gates:
        if not block[0].startswith("  cell $dff "):
            sys.exit(f"{block[0].strip()}: gated clock on a cell other than $dff")
        enable = gates[pins["CLK"]]
        block[0] = block[0].replace("cell $dff ", "cell $dffe ", 1)
        block.insert(1, "    parameter \\EN_POLARITY 1")
        block[:] = [re.sub(r"connect \\CLK .*", "connect \\\\CLK \\\\clk", line) for line in block]
        block.insert(len(block) - 1, f"    connect \\EN {enable}")
        converted += 1

output = header + [f"module \\{name}"]
for item in kept:
    if isinstance(item, tuple):
        if item[1] in drop:
            continue
        attributes, block = blocks[item[1]]
        output += attributes + block
    else:
        output.append(item)
output += new_wires + new_connects + ["end", ""]
open(target, "w").write("\n".join(output))
print(f"{name}: {len(gates)} clock gates, {converted} registers on their enables, {len(new_wires)} ports added")
