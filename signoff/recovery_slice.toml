include = "signoff/recovery_slice.limits.toml"
design = "designs/recovery_slice.json"

[files]
synth = "build/recovery_slice/results/synth.v"
odb = "build/recovery_slice/results/final.odb"
gds = "build/recovery_slice/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/recovery_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/recovery_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.72]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["sums_*"]
modes = ["func"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0
