include = "signoff/tdmr_sova.limits.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/tdmr_sova/synth.v"
odb = "build/tdmr_sova/$stage.odb"
gds = "build/tdmr_sova/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_out is tied low in the RTL"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["det_rst_n", "fab_rst_n", "presetn"]
modes = ["func"]
reason = "each raw reset input is asserted and released through its domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "four-phase request and acknowledge of the APB to detector handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.op_*", "u_apb.staging*", "u_regs.rdata_hold*"]
reason = "address and data held stable while the request or acknowledge is high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the block has no protection levels, and interface.rst lists apb_pprot as ignored"

# SPARE CELLS
# The 57 spare groups (flow/spares.csv) have no entry. With inputs on tie cells, outputs open and flops on tied clocks,
# signoff reported none of them in structure, equiv, rtl, crossings, clocks, constrained or electrical (r17, r20).
