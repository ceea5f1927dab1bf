include = "signoff/coe_1200.limits.toml"
design = "bin1200/design.json"

# an 80,000-cell flat block, whose timing audits and gate simulations run long, so every time-out is tripled
patience = 3

[vars]
layout = "build/spare"
release = "build/eco"

[files]
synth = "$layout/synth/coe.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# a drop-in for release 1.1: the die and core, every pin and its place in the edge order, and the M9 supply
# straps stay those of the routed 1.1 layout
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]

[[mode]]
name = "func"
sdc = ["constraints/1200/coe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200/coe_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the layout flow, and the RTL ties scan_out low"

[[allow]]
what = "constant_output"
names = [
  "cpl_data[2]", "cpl_data[3]", "cpl_data[4]", "cpl_data[5]", "cpl_data[6]", "cpl_data[7]",
  "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]",
  "cpl_data[62]", "cpl_data[63]", "cpl_data[64]", "cpl_data[65]", "cpl_data[66]", "cpl_data[67]", "cpl_data[68]", "cpl_data[69]",
  "cpl_data[70]", "cpl_data[71]", "cpl_data[72]", "cpl_data[73]", "cpl_data[74]", "cpl_data[75]", "cpl_data[76]", "cpl_data[77]",
  "cpl_data[78]", "cpl_data[79]", "cpl_data[80]", "cpl_data[81]", "cpl_data[82]", "cpl_data[83]", "cpl_data[84]", "cpl_data[85]",
  "cpl_data[86]", "cpl_data[87]", "cpl_data[88]", "cpl_data[89]", "cpl_data[90]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]",
  "cpl_data[94]", "cpl_data[95]", "cpl_data[96]", "cpl_data[97]", "cpl_data[98]", "cpl_data[99]", "cpl_data[100]", "cpl_data[101]",
  "cpl_data[102]", "cpl_data[103]", "cpl_data[104]", "cpl_data[105]", "cpl_data[106]", "cpl_data[107]", "cpl_data[108]", "cpl_data[109]",
  "cpl_data[110]", "cpl_data[111]", "cpl_data[112]", "cpl_data[113]", "cpl_data[114]", "cpl_data[115]", "cpl_data[116]", "cpl_data[117]",
  "cpl_data[118]", "cpl_data[119]", "cpl_data[120]", "cpl_data[121]", "cpl_data[122]", "cpl_data[123]", "cpl_data[124]", "cpl_data[125]",
  "cpl_data[126]", "cpl_data[127]",
]
reason = "these completion bits are zero in both kinds of completion (bits 7:2 of the kind, bits 55:51 above the class, and bits 127:57)"

[[allow]]
what = "constant_output"
names = [
  "tx_tlast", "tx_tuser[40]", "tx_tuser[41]", "tx_tuser[42]", "tx_tuser[43]", "tx_tuser[44]", "tx_tuser[45]", "tx_tuser[46]",
  "tx_tuser[47]", "tx_tuser[48]", "tx_tuser[49]", "tx_tuser[50]", "tx_tuser[51]", "tx_tuser[52]", "tx_tuser[53]", "tx_tuser[54]",
  "tx_tuser[55]", "tx_tuser[56]", "tx_tuser[57]", "tx_tuser[58]", "tx_tuser[59]", "tx_tuser[60]", "tx_tuser[61]", "tx_tuser[62]",
  "tx_tuser[63]", "wr_desc[10]", "wr_desc[11]", "wr_desc[12]", "wr_desc[13]", "wr_desc[14]", "wr_desc[15]",
]
reason = "tx_tlast is 1 on every payload beat, and the reserved tag bits 63:40 and descriptor bits 15:10 are zero"

[[allow]]
what = "unread_input"
names = ["hprot", "hmastlock", "htrans[0]", "rx_tlast", "lc_tlast"]
reason = "the register window ignores hprot and hmastlock and tells a transfer by htrans[1] alone, and both intakes ignore tlast"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken through the two-stage synchronizer in u_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer, so the tester drives core_rst_n in step with core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*req_flag"]
reason = "request flag of the four-phase handshake, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc*ack_flag", "u_cdc*open_flag"]
reason = "acknowledge and open flags of the four-phase handshake, core to fabric"

[[crossing]]
scheme = "qualified"
from = ["u_cdc*held_write", "u_cdc*held_addr", "u_cdc*held_wdata"]
reason = "request fields, held while the request flag is high and captured by a gate that the synchronized flag enables"

[[crossing]]
scheme = "qualified"
from = ["u_cdc*core_rdata_held", "u_cdc*core_error_held"]
reason = "response fields, held while the acknowledge flag is high and captured by a gate that the synchronized flag enables"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync*"]
to = ["u_regs*u_core_reset_sync*"]
reason = "synchronized core reset, seen by the register window as core-side status"

[[crossing]]
scheme = "static"
from = ["hbase"]
reason = "base of the register window, tied off for each instance by the integrator"
