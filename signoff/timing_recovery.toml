include = "signoff/timing_recovery.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/timing_recovery/results/synth.v"
odb = "build/timing_recovery/results/final.odb"
gds = "build/timing_recovery/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/timing_recovery.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/timing_recovery.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis"
