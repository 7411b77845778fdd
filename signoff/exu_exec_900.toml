# 900 MHz speed grade, on the same layout as the 800 MHz grade
include = "signoff/exu_exec_900.limits.toml"
design = "designs/exu_exec.json"

[files]
synth = "build/exu_exec/synth.v"
def = "build/exu_exec/final/exu_exec.def"
gds = "build/exu_exec/final/exu_exec.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_exec_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/exu_exec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# east edge: the top's port budget plus 100 ps for the port buffer and its wire (750 and 660 ps of 1.111 ns)
[[timing.port]]
name = ["dc_*"]
modes = ["func"]
input_pct = [0.0, 67.5]
output_pct = [0.0, 59.4]

# registered boundaries: 22% out, 56% top, 22% in. inputs whose minimum input delay lies above 0 are
# bounded at that delay, as a share of the period
[[timing.port]]
name = ["ex_op", "scan_in"]
modes = ["func"]
input_pct = [2.0, 78.0]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_pct = [4.5, 78.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 78.0]
output_pct = [0.0, 78.0]

# shift mode: 40% each way, with func mode's minimum input delays
[[timing.port]]
name = ["ex_op", "scan_in"]
modes = ["shift"]
input_pct = [0.25, 40.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0.5, 40.0]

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
names = ["dc_rsp_tid"]
reason = "responses return in request order, so the queue knows the thread of each one. The thread number is checked by the testbench."

# a bench of the partition alone, which checks that the divide data holds while the divider is idle
[[extra_bench]]
top = "exu_exec_tb"
files = ["model/exu_reference_model.sv", "tb/exu_tb_pkg.sv", "tb/exu_exec_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# a second bench of the partition alone, which pairs a younger op with a partner that is dropped, empty or of
# another thread, and checks which op is killed
[[extra_bench]]
top = "exu_exec_pair_tb"
files = ["model/exu_reference_model.sv", "tb/exu_tb_pkg.sv", "tb/exu_exec_pair_tb.sv"]
plusargs = ["+seed=1"]

# the workload runs the bench's clock at this grade's period, which it reads before the 1.25 ns that
# sign-off appends for the design's first clock
[power]
workload = "test=workload +period_ns=1.111"
