include = "signoff/exu_thread.limits.toml"
design = "designs/exu_thread.json"

[files]
synth = "build/exu_thread/synth.v"
def = "build/exu_thread/final/exu_thread.def"
gds = "build/exu_thread/final/exu_thread.gds"

[[mode]]
name = "func"
sdc = ["constraints/exu_thread_func.sdc"]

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

# issue loop: 27% thread out, 45% top, 23% thread in, 5% margin
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
output_pct = [0.0, 73.0]

[[timing.port]]
name = ["grant"]
modes = ["func"]
input_pct = [0.0, 77.0]

# writeback: 55% top, 45% thread in
[[timing.port]]
name = ["wb_*", "rel_*", "stop_load_error"]
modes = ["func"]
input_pct = [0.0, 55.0]

# registered boundaries: 20% out, 60% top, 20% in
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 80.0]
output_pct = [0.0, 80.0]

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
