#!/usr/bin/env python3
import re
import sys

gold_source, gate_source, target = sys.argv[1:4]
single_output = "--output" in sys.argv[4:]
chosen = [item for item in sys.argv[4:] if re.fullmatch(r"\d+:\d+", item)]
# a case fixes the issued lanes of CMP and their leaders, as "leaders/issued" ("0012/1111"), and
# gives each issued duplicate its leader's VPN, hit and data, so that both designs compare one key
cases = [item for item in sys.argv[4:] if re.fullmatch(r"[0-3]{4}/[01]{4}", item)]
# an arrival case splits on whether the arriving fill's key is lane P's key ("--arrival=P:eq" or
# "--arrival=P:ne"), giving the key by substitution when it is
arrival_case = None
for item in sys.argv[4:]:
    if item.startswith("--arrival="):
        lane, relation = item[10:].split(":")
        arrival_case = (int(lane), relation)
case = None
if cases:
    case_leader = [int(digit) for digit in cases[0][:4]]
    case_active = [cases[0][5 + p] == "1" for p in range(4)]
    case = (case_leader, case_active)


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
instances = []
for design in ("gold", "gate"):
    for port, width in outputs:
        lines.append(f"  logic [{width - 1}:0] {name(design + '.' + port)};")
    lines.append("")
    instances.append(f"  {design} u_{design} (")
    connections = []
    for port, _ in inputs:
        source = name("gate_" + port) if design == "gate" and port in own else name(port)
        if arrival_case and arrival_case[1] == "eq":
            lane = arrival_case[0]
            if port == "state.u_lookup.c_ctx":
                source = name("state.u_fill_queue.arrival_key") + "[33:32]"
            if port == f"state.u_lookup.c_vpn[{32 * lane + 31}:{32 * lane}]":
                source = name("state.u_fill_queue.arrival_key") + "[31:0]"
        if case:
            found = re.fullmatch(r"state\.u_lookup\.c_(leader|active|vpn|hit|data|range|valid)(\[\d+(?::\d+)?\])?", port)
            if found:
                source = f"case_c_{found.group(1)}{found.group(2) or ''}"
        connections.append(f"    .{name(port)}({source})")
    connections += [f"    .{name(port)}({name(design + '.' + port)})" for port, _ in outputs]
    instances.append(",\n".join(connections))
    instances.append("  );")
    instances.append("")

def state(prefix, register):
    if arrival_case and arrival_case[1] == "eq" and prefix == "state." and register in ("u_lookup.c_vpn", "u_lookup.c_ctx"):
        return "arrival_" + register.split(".")[1]
    found = re.fullmatch(r"u_lookup\.c_(leader|active|vpn|hit|data|range|valid)", register)
    if case and prefix == "state." and found:
        return f"case_c_{found.group(1)}"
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
            checks.append(f"{leader}[{2 * p + 1}:{2 * p}] <= 2'd{p}")
            for q in range(p + 1, 4):
                checks.append(f"!({active}[{p}] && {active}[{q}] && {leader}[{2 * p + 1}:{2 * p}] == 2'd{p}"
                              f" && {leader}[{2 * q + 1}:{2 * q}] == 2'd{q})"
                              f" || {vpn}[{32 * p + 31}:{32 * p}] != {vpn}[{32 * q + 31}:{32 * q}]")
    keys = sorted(int(entry_key.match(port[6:]).group(1)) for port, _ in inputs
                  if port.startswith("state.") and entry_key.match(port[6:]))
    if "--without-keys" in sys.argv[4:] and prefix == "state.":
        keys = []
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


if arrival_case and arrival_case[1] == "eq":
    lane = arrival_case[0]
    arrival_key = name("state.u_fill_queue.arrival_key")
    saved = arrival_case
    arrival_case = None
    vpn_in = state("state.", "u_lookup.c_vpn")
    arrival_case = saved
    parts = [f"{arrival_key}[31:0]" if p == lane else f"{vpn_in}[{32 * p + 31}:{32 * p}]" for p in range(4)]
    lines.append("  logic [127:0] arrival_c_vpn;")
    lines.append(f"  assign arrival_c_vpn = {{{', '.join(reversed(parts))}}};")
    lines.append("  logic [1:0] arrival_c_ctx;")
    lines.append(f"  assign arrival_c_ctx = {arrival_key}[33:32];")
    lines.append("")

if case:
    def raw(field):
        return raw_state("u_lookup.c_" + field)

    def raw_state(register):
        saved = globals()["case"]
        globals()["case"] = None
        try:
            return state("state.", register)
        finally:
            globals()["case"] = saved

    leader_in, vpn_in, hit_in, data_in, range_in, valid_in = (raw(f) for f in ("leader", "vpn", "hit", "data", "range", "valid"))
    if arrival_case and arrival_case[1] == "eq":
        vpn_in = "arrival_c_vpn"
    case_leader, case_active = case
    leaders, vpns, hits, datas, ranges = [], [], [], [], []
    for p in range(4):
        lead = case_leader[p]
        if case_active[p]:
            leaders.append(f"2'd{lead}")
            vpns.append(f"{vpn_in}[{32 * lead + 31}:{32 * lead}]")
            hits.append(f"{hit_in}[{lead}]")
            datas.append(f"{data_in}[{32 * lead + 31}:{32 * lead}]")
            ranges.append("1'b0")
        else:
            leaders.append(f"{leader_in}[{2 * p + 1}:{2 * p}]")
            vpns.append(f"{vpn_in}[{32 * p + 31}:{32 * p}]")
            hits.append("1'b0")
            datas.append(f"{data_in}[{32 * p + 31}:{32 * p}]")
            ranges.append(f"{range_in}[{p}]")
    vectors = {"leader": (8, leaders), "vpn": (128, vpns), "hit": (4, hits), "data": (128, datas), "range": (4, ranges)}
    for field, (width, parts) in vectors.items():
        lines.append(f"  logic [{width - 1}:0] case_c_{field};")
        lines.append(f"  assign case_c_{field} = {{{', '.join(reversed(parts))}}};")
    active_bits = "".join("1" if case_active[p] else "0" for p in reversed(range(4)))
    lines.append("  logic [3:0] case_c_active;")
    lines.append(f"  assign case_c_active = 4'b{active_bits};")
    lines.append("  logic case_c_valid;")
    lines.append(f"  assign case_c_valid = {'1' + chr(39) + 'b1' if any(case_active) else valid_in};")
    lines.append("")

invariant_state = invariants("state.")
invariant_next = invariants("gold.next.")
lines += list(joined.values())
lines.append("")
lines += instances
state_checks = [] if "--no-facts" in sys.argv[4:] else list(invariant_state)
if arrival_case and arrival_case[1] == "ne":
    lane = arrival_case[0]
    state_checks.append(f"{name('state.u_fill_queue.arrival_key')} != {{{name('state.u_lookup.c_ctx')}, "
                        f"{name(f'state.u_lookup.c_vpn[{32 * lane + 31}:{32 * lane}]')}}}")
# observed wires proved equal on their own, given here to the solver
if "--assume-observed" in sys.argv[4:]:
    for port, _ in outputs:
        if port.startswith("observe."):
            state_checks.append(f"{name('gold.' + port)} == {name('gate.' + port)}")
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
selected = [item[9:] for item in sys.argv[4:] if item.startswith("--select=")]
bits = [int(item[6:]) for item in sys.argv[4:] if item.startswith("--bit=")]
if selected:
    next_checks = [check for check in next_checks if re.search(selected[0], check)]
if chosen:
    first, last = (int(item) for item in chosen[0].split(":"))
    next_checks = next_checks[first:last]
if bits:
    next_checks = [re.sub(r"^(.+?) == (.+)$", rf"\1[{bits[0]}] == \2[{bits[0]}]", check) for check in next_checks]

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
