#!/usr/bin/env python3
import re
import sys

gold_source, gate_source, target = sys.argv[1:4]
single_output = "--output" in sys.argv[4:]
chosen = [item for item in sys.argv[4:] if re.fullmatch(r"\d+:\d+", item)]


def ports(source):
    found = {}
    for line in open(source):
        match = re.match(r"\s+wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$", line)
        if match:
            found[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return found


def name(text):
    return text if re.fullmatch(r"[A-Za-z_]\w*", text) else "\\" + text + " "


gold = ports(gold_source)
gate = ports(gate_source)
if set(gold) != set(gate):
    sys.exit("the designs' ports or registers differ: " + " ".join(sorted(set(gold) ^ set(gate))))

probe_data = re.compile(r"u_replay\.g_entry\[(\d+)\]\.g_probe\[(\d+)\]\.probe_data_q$")
entry_key = re.compile(r"u_miss_table\.g_entry\[(\d+)\]\.entry_key_q$")
inputs = [(port, width) for port, (direction, width) in gold.items() if direction == "input"]
outputs = [(port, width) for port, (direction, width) in gold.items() if direction == "output"]
own = {port for port, _ in inputs if port.startswith("state.") and probe_data.match(port[6:])}

lines = ["module equiv_step ("]
declared = [f"  input logic [{width - 1}:0] {name(port)}" for port, width in inputs]
declared += [f"  input logic [{width - 1}:0] {name('gate_' + port)}" for port, width in inputs if port in own]
lines.append(",\n".join(declared))
lines.append(");")
lines.append("")
for design in ("gold", "gate"):
    for port, width in outputs:
        lines.append(f"  logic [{width - 1}:0] {name(design + '.' + port)};")
    lines.append("")
    lines.append(f"  {design} u_{design} (")
    connections = []
    for port, _ in inputs:
        source = "gate_" + port if design == "gate" and port in own else port
        connections.append(f"    .{name(port)}({name(source)})")
    connections += [f"    .{name(port)}({name(design + '.' + port)})" for port, _ in outputs]
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")


def state(prefix, register):
    key = "state." + register
    if key in gold:
        return name(prefix + register)
    pieces = []
    for port, (_, width) in gold.items():
        match = re.fullmatch(re.escape(key) + r"\[(\d+)(?::(\d+))?\]", port)
        if match:
            pieces.append((int(match.group(2) or match.group(1)), name(prefix + port[6:]), width))
    if not pieces:
        sys.exit(f"no register {register}")
    wire = "joined_" + re.sub(r"\W", "_", prefix + register)
    if wire not in joined:
        width = sum(piece[2] for piece in pieces)
        concatenation = ", ".join(piece[1] for piece in sorted(pieces, reverse=True))
        joined[wire] = f"  logic [{width - 1}:0] {wire};\n  assign {wire} = {{{concatenation}}};"
    return wire


joined = {}


# facts of the frozen design that the new one relies on
def invariants(prefix):
    checks = []
    for stage, unit in (("m", "u_merge"), ("r", "u_lookup"), ("c", "u_lookup")):
        def signal(field):
            return state(prefix, f"{unit}.{stage}_{field}")
        active, leader, vpn, range_, valid = (signal(f) for f in ("active", "leader", "vpn", "range", "valid"))
        for p in range(4):
            lead = f"{leader}[{2 * p + 1}:{2 * p}]"
            facts = [valid, f"{active}[{lead}]", f"{leader}[2 * {lead} +: 2] == {lead}",
                     f"{vpn}[32 * {lead} +: 32] == {vpn}[{32 * p + 31}:{32 * p}]", f"!{range_}[{p}]"]
            if stage == "c":
                facts += [f"{signal('hit')}[{lead}] == {signal('hit')}[{p}]",
                          f"{signal('data')}[32 * {lead} +: 32] == {signal('data')}[{32 * p + 31}:{32 * p}]"]
                checks.append(f"!{signal('hit')}[{p}] || {active}[{p}]")
            checks += [f"!{active}[{p}] || {fact}" for fact in facts]
            for q in range(p + 1, 4):
                checks.append(f"!({active}[{p}] && {active}[{q}] && {leader}[{2 * p + 1}:{2 * p}] == 2'd{p}"
                              f" && {leader}[{2 * q + 1}:{2 * q}] == 2'd{q})"
                              f" || {vpn}[{32 * p + 31}:{32 * p}] != {vpn}[{32 * q + 31}:{32 * q}]")
    keys = sorted(int(entry_key.match(port[6:]).group(1)) for port, _ in inputs
                  if port.startswith("state.") and entry_key.match(port[6:]))
    valid = state(prefix, "u_miss_table.valid_q")
    for e in keys:
        for f in keys:
            if e < f:
                key_e = state(prefix, f"u_miss_table.g_entry[{e}].entry_key_q")
                key_f = state(prefix, f"u_miss_table.g_entry[{f}].entry_key_q")
                checks.append(f"!({valid}[{e}] && {valid}[{f}] && {key_e} == {key_f})")
    return checks


def probe_relation(gold_data, gate_data, gold_state):
    return f"({gold_state} == 2'd1 ? {gold_data}[3:0] == {gate_data}[3:0] : {gold_data} == {gate_data})"


invariant_state = invariants("state.")
invariant_next = invariants("gold.next.")
lines += list(joined.values())
lines.append("")
state_checks = list(invariant_state)
for port in sorted(own):
    found = probe_data.match(port[6:])
    probe_state = name("state.u_replay.g_entry[%s].g_probe[%s].probe_state_q" % found.groups())
    state_checks.append(probe_relation(name(port), name("gate_" + port), probe_state))

next_checks = []
for port, _ in outputs:
    gold_port = name("gold." + port)
    gate_port = name("gate." + port)
    found = probe_data.match(port[5:]) if port.startswith("next.") else None
    if found:
        probe_state = name("gold.next.u_replay.g_entry[%s].g_probe[%s].probe_state_q" % found.groups())
        next_checks.append(probe_relation(gold_port, gate_port, probe_state))
    else:
        next_checks.append(f"{gold_port} == {gate_port}")
next_checks += invariant_next
if chosen:
    first, last = (int(item) for item in chosen[0].split(":"))
    next_checks = next_checks[first:last]

if single_output:
    # one output for a combinational prover: the state holds and the next cycle does not
    lines[0] = "module equiv_step (\n  output logic bad,"
    lines.append("  logic holds;")
    lines.append("  logic follows;")
    lines.append("")
    lines.append("  assign holds = " + "\n    && ".join(f"({check})" for check in state_checks) + ";")
    lines.append("  assign follows = " + "\n    && ".join(f"({check})" for check in next_checks) + ";")
    lines.append("  assign bad = holds && !follows;")
    lines.append("")
else:
    lines.append("  // the state: invariants of the frozen design, and the new design's replay data")
    lines.append("  always @* begin")
    lines += [f"    assume ({check});" for check in state_checks]
    lines.append("  end")
    lines.append("")
    lines.append("  // one cycle on: the same ports, black-box pins and next state, and the invariants again")
    lines.append("  always @* begin")
    lines += [f"    assert ({check});" for check in next_checks]
    lines.append("  end")
    lines.append("")
lines.append("endmodule")
lines.append("")
open(target, "w").write("\n".join(lines))
print(f"{len(inputs)} inputs, {len(outputs)} outputs, {len(own)} replay probes with their own data, "
      f"{len(state_checks)} facts assumed, {len(next_checks)} checked")
