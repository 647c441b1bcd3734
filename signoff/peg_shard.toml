# Damodar-PEG shard partition: sign-off configuration
include = "signoff/peg_shard.limits.toml"

# function: the shard is tested where it stands, by the top's bench
design = "designs/peg_shard.json"

# The kit's SRAM. The bench uses the kit's model, whose writes signoff corrects.
[[macro]]
name = "fakeram_256x128"

# the build folder of the shard (make's SHARD)
[vars]
shard_dir = "build/peg_shard"

# layout and netlists
[files]
synth = "$shard_dir/1_synth.v"
odb = "$shard_dir/6_final.odb"
gds = "$shard_dir/6_final.gds"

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

# Reserved fields of the quote and order words arrive as zeros and are ignored. The shard has
# no use for test_mode: the top bypasses the reset synchronizer and selects the scan clock.
[[allow]]
what = "unread_input"
names = ["bc_data[11]", "bc_data[12]", "bc_data[13]", "bc_data[14]", "bc_data[15]", "bc_data[91]", "bc_data[92]", "bc_data[93]", "bc_data[94]", "bc_data[95]", "bc_data[171]", "bc_data[172]", "bc_data[173]", "bc_data[174]", "bc_data[175]", "bc_data[251]", "bc_data[252]", "bc_data[253]", "bc_data[254]", "bc_data[255]", "bc_data[398]", "bc_data[399]", "bc_data[400]", "bc_data[401]", "bc_data[402]", "bc_data[403]", "bc_data[404]", "bc_data[405]", "bc_data[406]", "bc_data[407]", "bc_data[408]", "bc_data[409]", "bc_data[410]", "bc_data[411]", "bc_data[412]", "bc_data[413]", "bc_data[414]", "bc_data[415]", "bc_data[416]", "bc_data[417]", "bc_data[418]", "bc_data[419]", "bc_data[420]", "bc_data[421]", "bc_data[422]", "bc_data[423]", "bc_data[424]", "bc_data[425]", "bc_data[426]", "bc_data[427]", "bc_data[428]", "bc_data[429]", "bc_data[430]", "bc_data[431]", "bc_data[432]", "bc_data[433]", "bc_data[434]", "bc_data[435]", "bc_data[436]", "bc_data[437]", "bc_data[438]", "bc_data[439]", "bc_data[440]", "bc_data[441]", "bc_data[442]", "bc_data[443]", "bc_data[444]", "bc_data[445]", "test_mode"]
reason = "reserved fields of the broadcast beat, and test_mode, which only the top uses"

# Bits 127:108 of the cross word are reserved and zero, and bits 13 and 16 are slot-number
# bits that stay zero with four slots per side.
[[allow]]
what = "constant_output"
names = ["xc_data[13]", "xc_data[16]", "xc_data[108]", "xc_data[109]", "xc_data[110]", "xc_data[111]", "xc_data[112]", "xc_data[113]", "xc_data[114]", "xc_data[115]", "xc_data[116]", "xc_data[117]", "xc_data[118]", "xc_data[119]", "xc_data[120]", "xc_data[121]", "xc_data[122]", "xc_data[123]", "xc_data[124]", "xc_data[125]", "xc_data[126]", "xc_data[127]"]
reason = "reserved bits of the cross word, and slot-number bits that four slots per side never set"
