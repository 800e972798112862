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
# frozen's logic takes a register cloned into a spare flop as a change: it names the clone and each register whose
# next-state logic reads a load moved to the clone. eco/spare_trial.tcl lists them in frozen_logic.txt, and these are
# its 25 names for release 1.3's final database. equiv and rtl prove the changed netlist equal.
except = [
    "spare_g15_ff0", "u_rex.adj_bit[0][11]", "u_rex.adj_bit[0][28]", "u_rex.adj_bit[1][11]", "u_rex.adj_bit[1][28]",
    "u_rex.adj_rel[0][140]", "u_rex.adj_rel[0][141]", "u_rex.adj_rel[0][142]", "u_rex.adj_rel[0][143]",
    "u_rex.adj_rel[0][144]", "u_rex.adj_rel[0][55]", "u_rex.adj_rel[0][56]", "u_rex.adj_rel[0][57]",
    "u_rex.adj_rel[0][58]", "u_rex.adj_rel[0][59]", "u_rex.adj_rel[1][140]", "u_rex.adj_rel[1][141]",
    "u_rex.adj_rel[1][142]", "u_rex.adj_rel[1][143]", "u_rex.adj_rel[1][144]", "u_rex.adj_rel[1][55]",
    "u_rex.adj_rel[1][56]", "u_rex.adj_rel[1][57]", "u_rex.adj_rel[1][58]", "u_rex.adj_rel[1][59]",
]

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
