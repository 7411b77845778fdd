# the top of release 1.1 with the counter clear change made in metal on its spare cells
include = ["signoff/exu_top.limits.toml", "build/exu_top/bumps.toml"]
design = "designs/exu_top_eco.json"

[files]
synth = "build/exu_top_eco/synth.v"
def = "build/exu_top_eco/final/exu_top.def"
gds = "build/exu_top_eco/final/exu_top.gds"

[frozen]
start = "build/exu_top/final/exu_top.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = """a metal-only change on the released base: every cell, fill cell and spare keeps its place, so the \
base layers, pins and outline stay those of release 1.1. the changed nets are routed again on M2 to M4, \
and the router extends nets that only gained pins from their old wires, which may also reach M5. new \
VIA12 cuts land on cell pins and count as M1 changes here, though their M1 enclosures lie within the \
pins. so M1 to M5 and V1 to V4 may change. V5 and the layers above hold the supply grid and the wires \
of nets that the change leaves alone, and stay as they are."""

[[mode]]
name = "func"
sdc = ["constraints/exu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_top_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]
lib = { slow = "build/sram/fakeregfile_32x46.lib", typical = "build/sram/fakeregfile_32x46.lib", fast = "build/sram/fakeregfile_32x46.lib" }

[[macro]]
name = "exu_thread"
lef = "build/exu_thread/final/exu_thread.lef"
gds = "build/exu_thread/final/exu_thread.gds"
lib = { slow = "build/exu_thread/final/exu_thread_slow.lib", typical = "build/exu_thread/final/exu_thread_typical.lib", fast = "build/exu_thread/final/exu_thread_fast.lib" }

[[macro]]
name = "exu_exec"
lef = "build/exu_exec/final/exu_exec.lef"
gds = "build/exu_exec/final/exu_exec.gds"
lib = { slow = "build/exu_exec/final/exu_exec_slow.lib", typical = "build/exu_exec/final/exu_exec_typical.lib", fast = "build/exu_exec/final/exu_exec_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words that every master may access alike, so protection and the byte offset are ignored"
