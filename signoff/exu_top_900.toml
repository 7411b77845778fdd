# 900 MHz speed grade, on the same layouts as the 800 MHz grade. the bump map's feed points come from the flow
include = ["signoff/exu_top_900.limits.toml", "build/exu_top/bumps.toml"]
design = "designs/exu_top.json"

[files]
synth = "build/exu_top/synth.v"
def = "build/exu_top/final/exu_top.def"
gds = "build/exu_top/final/exu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_top_900_func.sdc"]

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
report = "build/signoff/exu_thread_900.whole/report.json"
gds = "build/exu_thread/final/exu_thread.gds"
lib = { slow = "build/exu_thread/final/exu_thread_slow.lib", typical = "build/exu_thread/final/exu_thread_typical.lib", fast = "build/exu_thread/final/exu_thread_fast.lib" }

[[macro]]
name = "exu_exec"
lef = "build/exu_exec/final/exu_exec.lef"
report = "build/signoff/exu_exec_900.whole/report.json"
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

# the power goal of 62.7 mW is the 800 MHz grade's and stays in that configuration: at 900 MHz the power is
# recorded, not bounded. the top's own cell area is that of the one layout that serves both grades.
[[goal]]
figure = "cell_area_um2"
max = 2600

# the workload runs the bench's clock at this grade's period, which it reads before the 1.25 ns that
# sign-off appends for the design's first clock
[power]
workload = "test=workload +period_ns=1.111"
