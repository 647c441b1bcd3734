# Damodar-PEG shard partition: sign-off configuration
include = "signoff/peg_shard.limits.toml"

# function: the shard is tested where it stands, by the top's bench
design = "designs/peg_shard.json"

# The kit's SRAM. The bench uses the kit's model, whose writes signoff corrects.
[[macro]]
name = "fakeram_256x128"

# layout and netlists
[files]
synth = "build/peg_shard/1_synth.v"
odb = "build/peg_shard/6_final.odb"
gds = "build/peg_shard/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/peg_shard_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/peg_shard_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/peg_shard_capture.sdc"]

# Port budgets, counted from the mean clock at the shard's registers. Every port meets a
# flop on both sides, so the outside and the shard each take about half of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop, stitches the chains by location and ties the clock gates' test enables to scan_en after synthesis"

# The shard routes on M2 to M6, and its supply pins are M6 straps. M7 and above belong to the top.
[routing]
top_layer = "M6"
top_supply_layer = "M6"
