# 900 MHz speed grade, on the same layout as the 800 MHz grade
include = "signoff/exu_thread_900.limits.toml"
design = "designs/exu_thread.json"

[files]
synth = "build/exu_thread/synth.v"
def = "build/exu_thread/final/exu_thread.def"
gds = "build/exu_thread/final/exu_thread.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_thread_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_thread_shift.sdc"]

# the kit's timing with its power taken out, since the limits count 2 mW for each sram in all
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]
lib = { slow = "build/sram/fakeregfile_32x46.lib", typical = "build/sram/fakeregfile_32x46.lib", fast = "build/sram/fakeregfile_32x46.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# issue loop: 25% thread out, 42% top, 28% thread in, 5% margin
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["grant"]
modes = ["func"]
input_pct = [6.0, 72.0]

# writeback: 50% top, 50% thread in
[[timing.port]]
name = ["wb_*", "rel_*", "stop_load_error"]
modes = ["func"]
input_pct = [3.0, 50.0]

# registered boundaries: 22% out, 56% top, 22% in. inputs whose minimum input delay lies above 0 are
# bounded at that delay, as a share of the period
[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_pct = [3.5, 78.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [4.5, 78.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [2.5, 78.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 78.0]
output_pct = [0.0, 78.0]

# shift mode: 40% each way, with func mode's minimum input delays
[[timing.port]]
name = ["grant"]
modes = ["shift"]
input_pct = [0.7, 40.0]

[[timing.port]]
name = ["wb_*", "rel_*", "stop_load_error"]
modes = ["shift"]
input_pct = [0.35, 40.0]

[[timing.port]]
name = ["evt_*"]
modes = ["shift"]
input_pct = [0.4, 40.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0.5, 40.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_pct = [0.3, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[allow]]
what = "unread_input"
names = ["evt_pc[0]", "evt_pc[1]"]
reason = "mepc holds a word address, so the two low bits of a trapping op's address are never stored"

# a bench of the thread alone, which also grants slots that were not offered and checks the count that each
# grant sets through the first offer of a dependent op
[[extra_bench]]
top = "exu_thread_tb"
files = ["model/exu_reference_model.sv", "tb/exu_tb_pkg.sv", "tb/exu_thread_tb.sv"]
plusargs = ["+test=grants"]

# the workload runs the bench's clock at this grade's period, which it reads before the 1.25 ns that
# sign-off appends for the design's first clock
[power]
workload = "test=workload +period_ns=1.111"
