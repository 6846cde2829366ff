include = "signoff/ptw_slice.limits.toml"
design = "designs/ptw_slice.json"

[files]
synth = "build/ptw_slice/1_synth.v"
odb = "build/ptw_slice/6_final.odb"
gds = "build/ptw_slice/6_final.gds"

# gaps at short edges on M1 to M3, over the whole layout: the kit's deck
# judges neither a gap between a short and a long edge nor any part of the
# die outside its sampled windows (signoff/rules/short_edges.drc)
[decks]
own = ["signoff/rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["sdc/ptw_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ptw_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ptw_slice.sdc"]

# port budgets of the slice, from the top's: quad and translation ports
# pass through the top unchanged, and the links leave the top 45% of the
# period for its run to the walker band
[[timing.port]]
name = ["quad*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["xlat*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# the reset's last stage is the top's link flop beside these pins, so rst_n
# keeps 250 ps and its gate into quad_ready the rest
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# rst_n keeps its functional 250 ps in the test modes too: its
# ring-side synchronizer is held to the 1,176 ps clk-to-ring bound
[[timing.port]]
name = ["rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["tb/ptw_fault_pkg.sv", "tb/fakeram7_128x64.sv"]

# ring to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_toggle_q", "u_regs.command_toggle_q", "u_regs.result_ack_q"]
reason = "configuration and command toggles, and the acknowledge of BIST results, each into a ptw_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.enable_q", "u_regs.command_code_q"]
reason = "held behind the configuration and command toggles; captured on a synchronized edge"

# clk to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.need_q", "u_regs.result_toggle_q"]
reason = "configuration request level and BIST result toggle, each into a ptw_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_regs.u_reset_sync.stage_q"]
reason = "the clk domain's reset, seen by the register node through a ptw_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_held_q"]
reason = "BIST results held behind their toggle; captured on a synchronized edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"
