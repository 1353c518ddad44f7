include = ["signoff/timing_recovery.limits.toml", "signoff/timing_recovery.power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

# The repair stage extracts the database before repair with -D top_odb=PATH.
[vars]
top_odb = "build/timing_recovery/results/final.odb"

[files]
synth = "build/timing_recovery/results/synth.v"
odb = "$top_odb"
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

[[macro]]
name = "recovery_slice"
lef = "build/timing_recovery/partition/recovery_slice.lef"
gds = "build/recovery_slice/results/final.gds"
lib = { slow = "build/timing_recovery/partition/recovery_slice_slow.lib", typical = "build/timing_recovery/partition/recovery_slice_typical.lib", fast = "build/timing_recovery/partition/recovery_slice_fast.lib" }

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
reason = "rst_n enters only the first stage of the clk domain's two-stage synchronizer, whose second stage drives the core reset: asserted from the second rising clk edge after the pin falls and released from the second after it rises"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.meta"]
reason = "axi_rst_n enters the first stage of the axi_clk domain's two-stage synchronizer, whose second stage drives the register file reset: asserted from the second rising axi_clk edge after the pin falls and released from the second after it rises. The pin also holds the five AXI handshake outputs low through gates alone, which no register takes, and enters the flop of the next entry"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi_handshake_hold.pin_low_seen"]
reason = "the flop keeps for one axi_clk cycle that axi_rst_n was low at an edge, so that the AXI handshake outputs stay low after a reset across a single edge until the synchronized reset takes over. It drives only that hold and the register file's transfer enables. While it may be resolving after the pin falls, the pin itself holds the outputs and AXI keeps the master's valids low; after the pin rises, from a reset across two edges or more, the synchronized reset holds both"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_x*.scan_in", "u_slice_y*.scan_in"]
reason = "the partitions' chains start at the top's scan inputs, which no flop takes while scan_en is low"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access gets the OKAY response"

[[allow]]
what = "unread_input"
names = ["bw_data[40]", "bw_data[41]", "bw_data[42]", "bw_data[43]", "bw_data[44]", "bw_data[45]", "bw_data[46]",
  "bw_data[47]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
  "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
  "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the descriptor's tag is not used, and no register field lies above bit 12 of a write"
