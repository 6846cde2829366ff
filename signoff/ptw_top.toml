include = ["signoff/ptw_top.limits.toml", "signoff/ptw_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/ptw_top/synth.v"
odb = "build/ptw_top/6_final.odb"
gds = "build/ptw_top/6_final.gds"

# gaps at short edges on M1 to M3, over the whole layout: the kit's deck
# judges neither a gap between a short and a long edge nor any part of the
# die outside its sampled windows (signoff/rules/short_edges.drc)
[decks]
own = ["signoff/rules/short_edges.drc"]

[[mode]]
name = "func"
sdc = ["sdc/ptw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ptw_top.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/ptw_top.sdc"]

[[macro]]
name = "ptw_slice"
lef = "build/ptw_slice/abstract/ptw_slice.lef"
gds = "build/ptw_slice/6_final.gds"
lib = { slow = "build/ptw_slice/abstract/ptw_slice_ss.lib", typical = "build/ptw_slice/abstract/ptw_slice_tt.lib", fast = "build/ptw_slice/abstract/ptw_slice_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/ptw_fault_pkg.sv", "tb/fakeram7_128x64.sv"]

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both synchronizers, so the tester drives the resets as data on the test clocks"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into a ptw_sync of its own clock ahead of the distribution stages"

# ring to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_toggle_q", "u_regs.command_toggle_q", "u_regs.unexpected_ack_q"]
reason = "configuration and command toggles, and the acknowledge of the unexpected-beat handshake, each into a ptw_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.enable_q", "u_regs.base_q", "u_regs.command_code_q"]
reason = "held behind the configuration and command toggles; captured on a synchronized edge"

# clk to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.need_q", "u_regs.unexpected_request_q", "u_reset.core_rst_n"]
reason = "configuration request level, the unexpected-beat request and the clk domain's distributed reset (the reset distribution's last clk stage, named core_rst_n in the netlist), each into a ptw_sync"

[[crossing]]
scheme = "other"
from = ["g_link[*].u_link.slice_rst_n"]
to = ["u_slice*.rst_n"]
reason = "each slice takes its reset into its clk domain and, through a ptw_sync of its own, into its ring domain; the slice's own sign-off checks that synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched by the flow after synthesis; the RTL ties their scan_out bits low"

# AXI4 read port: fixed fields and unused beat bits
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen",
  "axi_arsize", "axi_arburst", "axi_arprot"]
reason = "every read is one 16-byte beat at a 16-byte-aligned address: ARLEN 0, ARSIZE 16 bytes, INCR burst, privileged data access; the interface specification gives them as constant"

[[allow]]
what = "unread_input"
names = ["axi_rdata[1]", "axi_rdata[2]", "axi_rdata[3]", "axi_rdata[4]", "axi_rdata[5]",
  "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[10]", "axi_rdata[11]",
  "axi_rdata[48]", "axi_rdata[49]", "axi_rdata[50]", "axi_rdata[51]", "axi_rdata[52]",
  "axi_rdata[53]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]",
  "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]",
  "axi_rdata[63]", "axi_rdata[65]", "axi_rdata[66]", "axi_rdata[67]", "axi_rdata[68]",
  "axi_rdata[69]", "axi_rdata[70]", "axi_rdata[71]", "axi_rdata[72]", "axi_rdata[73]",
  "axi_rdata[74]", "axi_rdata[75]", "axi_rdata[112]", "axi_rdata[113]", "axi_rdata[114]",
  "axi_rdata[115]", "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]", "axi_rdata[119]",
  "axi_rdata[120]", "axi_rdata[121]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]",
  "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]"]
reason = "a beat holds two 64-bit page-table entries; the walker reads each entry's valid bit (0), address (39:12) and attributes (47:40), and other entry bits are ignored (interface specification, Page table and walk)"
