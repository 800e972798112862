include = "signoff/tdmr_sova.limits.toml"
design = "design.json"

# The main configuration can't be included, since its files would stand beside these and none may override another.
# Modes, macros, scan, crossings and allowances below repeat signoff/tdmr_sova.toml.
[vars]
build = "build"             # make passes its own build folder

[files]
synth = "$build/tdmr_sova/synth.v"
odb = "$build/spare_trial/final.odb"
gds = "$build/spare_trial/final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$build/spare_trial/start.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "logic"]
# The layers named here are held unchanged. M1 to M7 and their cuts carry the re-routed signals, while M8 and M9
# carry power alone.
layers = ["V7", "M8", "V8", "M9"]
reason = "a late change takes spare cells that are already placed and tied, so only the signal wires and vias on M1 to M7 may change"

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
