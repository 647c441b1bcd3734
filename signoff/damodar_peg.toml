# Damodar-PEG top level: sign-off configuration
include = "signoff/damodar_peg.limits.toml"

# function: design sources, bench and its runs
design = "design.json"

# The top with its eight shards takes several times a block's run time in every tool.
patience = 4

# The kit's SRAM. The bench uses the kit's model, whose writes signoff corrects.
[[macro]]
name = "fakeram_256x128"

# layout and netlists
[files]
synth = "build/damodar_peg/1_synth.v"
odb = "build/damodar_peg/6_final.odb"
gds = "build/damodar_peg/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/damodar_peg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/damodar_peg_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/damodar_peg_capture.sdc"]

# Scan chain ends carry nothing in functional mode. They keep a tenth of the period outside, so
# the chain-end wires of the north shards are timed against nearly the whole period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.125]
output_ns = [0.0, 0.125]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by the flow after synthesis, and its clock gates' test enables are tied to scan_en there; the shards' chains pass the top as wires"

# hardened shard
[vars]
shard_views = "build/peg_shard"

[[macro]]
name = "peg_shard"
lef = "$shard_views/peg_shard.lef"
gds = "$shard_views/6_final.gds"
lib = { slow = "$shard_views/peg_shard_slow.lib", typical = "$shard_views/peg_shard_typ.lib", fast = "$shard_views/peg_shard_fast.lib" }

# Supply bumps: a 16 um pad every 50 um on each rail, fed on the M9 straps that it covers.
# The points below are written by `make bumps-damodar_peg` (flow/damodar_peg/bumps.tcl) from the power grid.
[power]
mode = "func"
sources.VDD = [
  ["M9", 30.000, 19.000],
  ["M9", 30.000, 25.000],
  ["M9", 30.000, 31.000],
  ["M9", 20.000, 19.000],
  ["M9", 20.000, 25.000],
  ["M9", 20.000, 31.000],
  ["M9", 30.000, 69.000],
  ["M9", 30.000, 75.000],
  ["M9", 30.000, 81.000],
  ["M9", 20.000, 69.000],
  ["M9", 20.000, 75.000],
  ["M9", 20.000, 81.000],
  ["M9", 30.000, 119.000],
  ["M9", 30.000, 125.000],
  ["M9", 30.000, 131.000],
  ["M9", 20.000, 119.000],
  ["M9", 20.000, 125.000],
  ["M9", 20.000, 131.000],
  ["M9", 30.000, 169.000],
  ["M9", 30.000, 175.000],
  ["M9", 30.000, 181.000],
  ["M9", 20.000, 169.000],
  ["M9", 20.000, 175.000],
  ["M9", 20.000, 181.000],
  ["M9", 30.000, 219.000],
  ["M9", 30.000, 225.000],
  ["M9", 30.000, 231.000],
  ["M9", 20.000, 219.000],
  ["M9", 20.000, 225.000],
  ["M9", 20.000, 231.000],
  ["M9", 30.000, 269.000],
  ["M9", 30.000, 275.000],
  ["M9", 30.000, 281.000],
  ["M9", 20.000, 269.000],
  ["M9", 20.000, 275.000],
  ["M9", 20.000, 281.000],
  ["M9", 30.000, 319.000],
  ["M9", 30.000, 325.000],
  ["M9", 30.000, 331.000],
  ["M9", 20.000, 319.000],
  ["M9", 20.000, 325.000],
  ["M9", 20.000, 331.000],
  ["M9", 30.000, 369.000],
  ["M9", 30.000, 375.000],
  ["M9", 30.000, 381.000],
  ["M9", 20.000, 369.000],
  ["M9", 20.000, 375.000],
  ["M9", 20.000, 381.000],
  ["M9", 30.000, 419.000],
  ["M9", 30.000, 425.000],
  ["M9", 30.000, 431.000],
  ["M9", 20.000, 419.000],
  ["M9", 20.000, 425.000],
  ["M9", 20.000, 431.000],
  ["M9", 30.000, 469.000],
  ["M9", 30.000, 475.000],
  ["M9", 30.000, 481.000],
  ["M9", 20.000, 469.000],
  ["M9", 20.000, 475.000],
  ["M9", 20.000, 481.000],
  ["M9", 30.000, 519.000],
  ["M9", 30.000, 525.000],
  ["M9", 30.000, 531.000],
  ["M9", 20.000, 519.000],
  ["M9", 20.000, 525.000],
  ["M9", 20.000, 531.000],
  ["M9", 30.000, 569.000],
  ["M9", 30.000, 575.000],
  ["M9", 30.000, 581.000],
  ["M9", 20.000, 569.000],
  ["M9", 20.000, 575.000],
  ["M9", 20.000, 581.000],
  ["M9", 30.000, 619.000],
  ["M9", 30.000, 625.000],
  ["M9", 30.000, 631.000],
  ["M9", 20.000, 619.000],
  ["M9", 20.000, 625.000],
  ["M9", 20.000, 631.000],
  ["M9", 80.000, 19.000],
  ["M9", 80.000, 25.000],
  ["M9", 80.000, 31.000],
  ["M9", 70.000, 19.000],
  ["M9", 70.000, 25.000],
  ["M9", 70.000, 31.000],
  ["M9", 80.000, 69.000],
  ["M9", 80.000, 75.000],
  ["M9", 80.000, 81.000],
  ["M9", 70.000, 69.000],
  ["M9", 70.000, 75.000],
  ["M9", 70.000, 81.000],
  ["M9", 80.000, 119.000],
  ["M9", 80.000, 125.000],
  ["M9", 80.000, 131.000],
  ["M9", 70.000, 119.000],
  ["M9", 70.000, 125.000],
  ["M9", 70.000, 131.000],
  ["M9", 80.000, 169.000],
  ["M9", 80.000, 175.000],
  ["M9", 80.000, 181.000],
  ["M9", 70.000, 169.000],
  ["M9", 70.000, 175.000],
  ["M9", 70.000, 181.000],
  ["M9", 80.000, 219.000],
  ["M9", 80.000, 225.000],
  ["M9", 80.000, 231.000],
  ["M9", 70.000, 219.000],
  ["M9", 70.000, 225.000],
  ["M9", 70.000, 231.000],
  ["M9", 80.000, 269.000],
  ["M9", 80.000, 275.000],
  ["M9", 80.000, 281.000],
  ["M9", 70.000, 269.000],
  ["M9", 70.000, 275.000],
  ["M9", 70.000, 281.000],
  ["M9", 80.000, 319.000],
  ["M9", 80.000, 325.000],
  ["M9", 80.000, 331.000],
  ["M9", 70.000, 319.000],
  ["M9", 70.000, 325.000],
  ["M9", 70.000, 331.000],
  ["M9", 80.000, 369.000],
  ["M9", 80.000, 375.000],
  ["M9", 80.000, 381.000],
  ["M9", 70.000, 369.000],
  ["M9", 70.000, 375.000],
  ["M9", 70.000, 381.000],
  ["M9", 80.000, 419.000],
  ["M9", 80.000, 425.000],
  ["M9", 80.000, 431.000],
  ["M9", 70.000, 419.000],
  ["M9", 70.000, 425.000],
  ["M9", 70.000, 431.000],
  ["M9", 80.000, 469.000],
  ["M9", 80.000, 475.000],
  ["M9", 80.000, 481.000],
  ["M9", 70.000, 469.000],
  ["M9", 70.000, 475.000],
  ["M9", 70.000, 481.000],
  ["M9", 80.000, 519.000],
  ["M9", 80.000, 525.000],
  ["M9", 80.000, 531.000],
  ["M9", 70.000, 519.000],
  ["M9", 70.000, 525.000],
  ["M9", 70.000, 531.000],
  ["M9", 80.000, 569.000],
  ["M9", 80.000, 575.000],
  ["M9", 80.000, 581.000],
  ["M9", 70.000, 569.000],
  ["M9", 70.000, 575.000],
  ["M9", 70.000, 581.000],
  ["M9", 80.000, 619.000],
  ["M9", 80.000, 625.000],
  ["M9", 80.000, 631.000],
  ["M9", 70.000, 619.000],
  ["M9", 70.000, 625.000],
  ["M9", 70.000, 631.000],
  ["M9", 130.000, 19.000],
  ["M9", 130.000, 25.000],
  ["M9", 130.000, 31.000],
  ["M9", 120.000, 19.000],
  ["M9", 120.000, 25.000],
  ["M9", 120.000, 31.000],
  ["M9", 130.000, 69.000],
  ["M9", 130.000, 75.000],
  ["M9", 130.000, 81.000],
  ["M9", 120.000, 69.000],
  ["M9", 120.000, 75.000],
  ["M9", 120.000, 81.000],
  ["M9", 130.000, 119.000],
  ["M9", 130.000, 125.000],
  ["M9", 130.000, 131.000],
  ["M9", 120.000, 119.000],
  ["M9", 120.000, 125.000],
  ["M9", 120.000, 131.000],
  ["M9", 130.000, 169.000],
  ["M9", 130.000, 175.000],
  ["M9", 130.000, 181.000],
  ["M9", 120.000, 169.000],
  ["M9", 120.000, 175.000],
  ["M9", 120.000, 181.000],
  ["M9", 130.000, 219.000],
  ["M9", 130.000, 225.000],
  ["M9", 130.000, 231.000],
  ["M9", 120.000, 219.000],
  ["M9", 120.000, 225.000],
  ["M9", 120.000, 231.000],
  ["M9", 130.000, 269.000],
  ["M9", 130.000, 275.000],
  ["M9", 130.000, 281.000],
  ["M9", 120.000, 269.000],
  ["M9", 120.000, 275.000],
  ["M9", 120.000, 281.000],
  ["M9", 130.000, 319.000],
  ["M9", 130.000, 325.000],
  ["M9", 130.000, 331.000],
  ["M9", 120.000, 319.000],
  ["M9", 120.000, 325.000],
  ["M9", 120.000, 331.000],
  ["M9", 130.000, 369.000],
  ["M9", 130.000, 375.000],
  ["M9", 130.000, 381.000],
  ["M9", 120.000, 369.000],
  ["M9", 120.000, 375.000],
  ["M9", 120.000, 381.000],
  ["M9", 130.000, 419.000],
  ["M9", 130.000, 425.000],
  ["M9", 130.000, 431.000],
  ["M9", 120.000, 419.000],
  ["M9", 120.000, 425.000],
  ["M9", 120.000, 431.000],
  ["M9", 130.000, 469.000],
  ["M9", 130.000, 475.000],
  ["M9", 130.000, 481.000],
  ["M9", 120.000, 469.000],
  ["M9", 120.000, 475.000],
  ["M9", 120.000, 481.000],
  ["M9", 130.000, 519.000],
  ["M9", 130.000, 525.000],
  ["M9", 130.000, 531.000],
  ["M9", 120.000, 519.000],
  ["M9", 120.000, 525.000],
  ["M9", 120.000, 531.000],
  ["M9", 130.000, 569.000],
  ["M9", 130.000, 575.000],
  ["M9", 130.000, 581.000],
  ["M9", 120.000, 569.000],
  ["M9", 120.000, 575.000],
  ["M9", 120.000, 581.000],
  ["M9", 130.000, 619.000],
  ["M9", 130.000, 625.000],
  ["M9", 130.000, 631.000],
  ["M9", 120.000, 619.000],
  ["M9", 120.000, 625.000],
  ["M9", 120.000, 631.000],
  ["M9", 180.000, 19.000],
  ["M9", 180.000, 25.000],
  ["M9", 180.000, 31.000],
  ["M9", 170.000, 19.000],
  ["M9", 170.000, 25.000],
  ["M9", 170.000, 31.000],
  ["M9", 180.000, 69.000],
  ["M9", 180.000, 75.000],
  ["M9", 180.000, 81.000],
  ["M9", 170.000, 69.000],
  ["M9", 170.000, 75.000],
  ["M9", 170.000, 81.000],
  ["M9", 180.000, 119.000],
  ["M9", 180.000, 125.000],
  ["M9", 180.000, 131.000],
  ["M9", 170.000, 119.000],
  ["M9", 170.000, 125.000],
  ["M9", 170.000, 131.000],
  ["M9", 180.000, 169.000],
  ["M9", 180.000, 175.000],
  ["M9", 180.000, 181.000],
  ["M9", 170.000, 169.000],
  ["M9", 170.000, 175.000],
  ["M9", 170.000, 181.000],
  ["M9", 180.000, 219.000],
  ["M9", 180.000, 225.000],
  ["M9", 180.000, 231.000],
  ["M9", 170.000, 219.000],
  ["M9", 170.000, 225.000],
  ["M9", 170.000, 231.000],
  ["M9", 180.000, 269.000],
  ["M9", 180.000, 275.000],
  ["M9", 180.000, 281.000],
  ["M9", 170.000, 269.000],
  ["M9", 170.000, 275.000],
  ["M9", 170.000, 281.000],
  ["M9", 180.000, 319.000],
  ["M9", 180.000, 325.000],
  ["M9", 180.000, 331.000],
  ["M9", 170.000, 319.000],
  ["M9", 170.000, 325.000],
  ["M9", 170.000, 331.000],
  ["M9", 180.000, 369.000],
  ["M9", 180.000, 375.000],
  ["M9", 180.000, 381.000],
  ["M9", 170.000, 369.000],
  ["M9", 170.000, 375.000],
  ["M9", 170.000, 381.000],
  ["M9", 180.000, 419.000],
  ["M9", 180.000, 425.000],
  ["M9", 180.000, 431.000],
  ["M9", 170.000, 419.000],
  ["M9", 170.000, 425.000],
  ["M9", 170.000, 431.000],
  ["M9", 180.000, 469.000],
  ["M9", 180.000, 475.000],
  ["M9", 180.000, 481.000],
  ["M9", 170.000, 469.000],
  ["M9", 170.000, 475.000],
  ["M9", 170.000, 481.000],
  ["M9", 180.000, 519.000],
  ["M9", 180.000, 525.000],
  ["M9", 180.000, 531.000],
  ["M9", 170.000, 519.000],
  ["M9", 170.000, 525.000],
  ["M9", 170.000, 531.000],
  ["M9", 180.000, 569.000],
  ["M9", 180.000, 575.000],
  ["M9", 180.000, 581.000],
  ["M9", 170.000, 569.000],
  ["M9", 170.000, 575.000],
  ["M9", 170.000, 581.000],
  ["M9", 180.000, 619.000],
  ["M9", 180.000, 625.000],
  ["M9", 180.000, 631.000],
  ["M9", 170.000, 619.000],
  ["M9", 170.000, 625.000],
  ["M9", 170.000, 631.000],
  ["M9", 230.000, 19.000],
  ["M9", 230.000, 25.000],
  ["M9", 230.000, 31.000],
  ["M9", 220.000, 19.000],
  ["M9", 220.000, 25.000],
  ["M9", 220.000, 31.000],
  ["M9", 230.000, 69.000],
  ["M9", 230.000, 75.000],
  ["M9", 230.000, 81.000],
  ["M9", 220.000, 69.000],
  ["M9", 220.000, 75.000],
  ["M9", 220.000, 81.000],
  ["M9", 230.000, 119.000],
  ["M9", 230.000, 125.000],
  ["M9", 230.000, 131.000],
  ["M9", 220.000, 119.000],
  ["M9", 220.000, 125.000],
  ["M9", 220.000, 131.000],
  ["M9", 230.000, 169.000],
  ["M9", 230.000, 175.000],
  ["M9", 230.000, 181.000],
  ["M9", 220.000, 169.000],
  ["M9", 220.000, 175.000],
  ["M9", 220.000, 181.000],
  ["M9", 230.000, 219.000],
  ["M9", 230.000, 225.000],
  ["M9", 230.000, 231.000],
  ["M9", 220.000, 219.000],
  ["M9", 220.000, 225.000],
  ["M9", 220.000, 231.000],
  ["M9", 230.000, 269.000],
  ["M9", 230.000, 275.000],
  ["M9", 230.000, 281.000],
  ["M9", 220.000, 269.000],
  ["M9", 220.000, 275.000],
  ["M9", 220.000, 281.000],
  ["M9", 230.000, 319.000],
  ["M9", 230.000, 325.000],
  ["M9", 230.000, 331.000],
  ["M9", 220.000, 319.000],
  ["M9", 220.000, 325.000],
  ["M9", 220.000, 331.000],
  ["M9", 230.000, 369.000],
  ["M9", 230.000, 375.000],
  ["M9", 230.000, 381.000],
  ["M9", 220.000, 369.000],
  ["M9", 220.000, 375.000],
  ["M9", 220.000, 381.000],
  ["M9", 230.000, 419.000],
  ["M9", 230.000, 425.000],
  ["M9", 230.000, 431.000],
  ["M9", 220.000, 419.000],
  ["M9", 220.000, 425.000],
  ["M9", 220.000, 431.000],
  ["M9", 230.000, 469.000],
  ["M9", 230.000, 475.000],
  ["M9", 230.000, 481.000],
  ["M9", 220.000, 469.000],
  ["M9", 220.000, 475.000],
  ["M9", 220.000, 481.000],
  ["M9", 230.000, 519.000],
  ["M9", 230.000, 525.000],
  ["M9", 230.000, 531.000],
  ["M9", 220.000, 519.000],
  ["M9", 220.000, 525.000],
  ["M9", 220.000, 531.000],
  ["M9", 230.000, 569.000],
  ["M9", 230.000, 575.000],
  ["M9", 230.000, 581.000],
  ["M9", 220.000, 569.000],
  ["M9", 220.000, 575.000],
  ["M9", 220.000, 581.000],
  ["M9", 230.000, 619.000],
  ["M9", 230.000, 625.000],
  ["M9", 230.000, 631.000],
  ["M9", 220.000, 619.000],
  ["M9", 220.000, 625.000],
  ["M9", 220.000, 631.000],
  ["M9", 280.000, 19.000],
  ["M9", 280.000, 25.000],
  ["M9", 280.000, 31.000],
  ["M9", 270.000, 19.000],
  ["M9", 270.000, 25.000],
  ["M9", 270.000, 31.000],
  ["M9", 280.000, 69.000],
  ["M9", 280.000, 75.000],
  ["M9", 280.000, 81.000],
  ["M9", 270.000, 69.000],
  ["M9", 270.000, 75.000],
  ["M9", 270.000, 81.000],
  ["M9", 280.000, 119.000],
  ["M9", 280.000, 125.000],
  ["M9", 280.000, 131.000],
  ["M9", 270.000, 119.000],
  ["M9", 270.000, 125.000],
  ["M9", 270.000, 131.000],
  ["M9", 280.000, 169.000],
  ["M9", 280.000, 175.000],
  ["M9", 280.000, 181.000],
  ["M9", 270.000, 169.000],
  ["M9", 270.000, 175.000],
  ["M9", 270.000, 181.000],
  ["M9", 280.000, 219.000],
  ["M9", 280.000, 225.000],
  ["M9", 280.000, 231.000],
  ["M9", 270.000, 219.000],
  ["M9", 270.000, 225.000],
  ["M9", 270.000, 231.000],
  ["M9", 280.000, 269.000],
  ["M9", 280.000, 275.000],
  ["M9", 280.000, 281.000],
  ["M9", 270.000, 269.000],
  ["M9", 270.000, 275.000],
  ["M9", 270.000, 281.000],
  ["M9", 280.000, 319.000],
  ["M9", 280.000, 325.000],
  ["M9", 280.000, 331.000],
  ["M9", 270.000, 319.000],
  ["M9", 270.000, 325.000],
  ["M9", 270.000, 331.000],
  ["M9", 280.000, 369.000],
  ["M9", 280.000, 375.000],
  ["M9", 280.000, 381.000],
  ["M9", 270.000, 369.000],
  ["M9", 270.000, 375.000],
  ["M9", 270.000, 381.000],
  ["M9", 280.000, 419.000],
  ["M9", 280.000, 425.000],
  ["M9", 280.000, 431.000],
  ["M9", 270.000, 419.000],
  ["M9", 270.000, 425.000],
  ["M9", 270.000, 431.000],
  ["M9", 280.000, 469.000],
  ["M9", 280.000, 475.000],
  ["M9", 280.000, 481.000],
  ["M9", 270.000, 469.000],
  ["M9", 270.000, 475.000],
  ["M9", 270.000, 481.000],
  ["M9", 280.000, 519.000],
  ["M9", 280.000, 525.000],
  ["M9", 280.000, 531.000],
  ["M9", 270.000, 519.000],
  ["M9", 270.000, 525.000],
  ["M9", 270.000, 531.000],
  ["M9", 280.000, 569.000],
  ["M9", 280.000, 575.000],
  ["M9", 280.000, 581.000],
  ["M9", 270.000, 569.000],
  ["M9", 270.000, 575.000],
  ["M9", 270.000, 581.000],
  ["M9", 280.000, 619.000],
  ["M9", 280.000, 625.000],
  ["M9", 280.000, 631.000],
  ["M9", 270.000, 619.000],
  ["M9", 270.000, 625.000],
  ["M9", 270.000, 631.000],
  ["M9", 330.000, 19.000],
  ["M9", 330.000, 25.000],
  ["M9", 330.000, 31.000],
  ["M9", 320.000, 19.000],
  ["M9", 320.000, 25.000],
  ["M9", 320.000, 31.000],
  ["M9", 330.000, 69.000],
  ["M9", 330.000, 75.000],
  ["M9", 330.000, 81.000],
  ["M9", 320.000, 69.000],
  ["M9", 320.000, 75.000],
  ["M9", 320.000, 81.000],
  ["M9", 330.000, 119.000],
  ["M9", 330.000, 125.000],
  ["M9", 330.000, 131.000],
  ["M9", 320.000, 119.000],
  ["M9", 320.000, 125.000],
  ["M9", 320.000, 131.000],
  ["M9", 330.000, 169.000],
  ["M9", 330.000, 175.000],
  ["M9", 330.000, 181.000],
  ["M9", 320.000, 169.000],
  ["M9", 320.000, 175.000],
  ["M9", 320.000, 181.000],
  ["M9", 330.000, 219.000],
  ["M9", 330.000, 225.000],
  ["M9", 330.000, 231.000],
  ["M9", 320.000, 219.000],
  ["M9", 320.000, 225.000],
  ["M9", 320.000, 231.000],
  ["M9", 330.000, 269.000],
  ["M9", 330.000, 275.000],
  ["M9", 330.000, 281.000],
  ["M9", 320.000, 269.000],
  ["M9", 320.000, 275.000],
  ["M9", 320.000, 281.000],
  ["M9", 330.000, 319.000],
  ["M9", 330.000, 325.000],
  ["M9", 330.000, 331.000],
  ["M9", 320.000, 319.000],
  ["M9", 320.000, 325.000],
  ["M9", 320.000, 331.000],
  ["M9", 330.000, 369.000],
  ["M9", 330.000, 375.000],
  ["M9", 330.000, 381.000],
  ["M9", 320.000, 369.000],
  ["M9", 320.000, 375.000],
  ["M9", 320.000, 381.000],
  ["M9", 330.000, 419.000],
  ["M9", 330.000, 425.000],
  ["M9", 330.000, 431.000],
  ["M9", 320.000, 419.000],
  ["M9", 320.000, 425.000],
  ["M9", 320.000, 431.000],
  ["M9", 330.000, 469.000],
  ["M9", 330.000, 475.000],
  ["M9", 330.000, 481.000],
  ["M9", 320.000, 469.000],
  ["M9", 320.000, 475.000],
  ["M9", 320.000, 481.000],
  ["M9", 330.000, 519.000],
  ["M9", 330.000, 525.000],
  ["M9", 330.000, 531.000],
  ["M9", 320.000, 519.000],
  ["M9", 320.000, 525.000],
  ["M9", 320.000, 531.000],
  ["M9", 330.000, 569.000],
  ["M9", 330.000, 575.000],
  ["M9", 330.000, 581.000],
  ["M9", 320.000, 569.000],
  ["M9", 320.000, 575.000],
  ["M9", 320.000, 581.000],
  ["M9", 330.000, 619.000],
  ["M9", 330.000, 625.000],
  ["M9", 330.000, 631.000],
  ["M9", 320.000, 619.000],
  ["M9", 320.000, 625.000],
  ["M9", 320.000, 631.000],
  ["M9", 380.000, 19.000],
  ["M9", 380.000, 25.000],
  ["M9", 380.000, 31.000],
  ["M9", 370.000, 19.000],
  ["M9", 370.000, 25.000],
  ["M9", 370.000, 31.000],
  ["M9", 380.000, 69.000],
  ["M9", 380.000, 75.000],
  ["M9", 380.000, 81.000],
  ["M9", 370.000, 69.000],
  ["M9", 370.000, 75.000],
  ["M9", 370.000, 81.000],
  ["M9", 380.000, 119.000],
  ["M9", 380.000, 125.000],
  ["M9", 380.000, 131.000],
  ["M9", 370.000, 119.000],
  ["M9", 370.000, 125.000],
  ["M9", 370.000, 131.000],
  ["M9", 380.000, 169.000],
  ["M9", 380.000, 175.000],
  ["M9", 380.000, 181.000],
  ["M9", 370.000, 169.000],
  ["M9", 370.000, 175.000],
  ["M9", 370.000, 181.000],
  ["M9", 380.000, 219.000],
  ["M9", 380.000, 225.000],
  ["M9", 380.000, 231.000],
  ["M9", 370.000, 219.000],
  ["M9", 370.000, 225.000],
  ["M9", 370.000, 231.000],
  ["M9", 380.000, 269.000],
  ["M9", 380.000, 275.000],
  ["M9", 380.000, 281.000],
  ["M9", 370.000, 269.000],
  ["M9", 370.000, 275.000],
  ["M9", 370.000, 281.000],
  ["M9", 380.000, 319.000],
  ["M9", 380.000, 325.000],
  ["M9", 380.000, 331.000],
  ["M9", 370.000, 319.000],
  ["M9", 370.000, 325.000],
  ["M9", 370.000, 331.000],
  ["M9", 380.000, 369.000],
  ["M9", 380.000, 375.000],
  ["M9", 380.000, 381.000],
  ["M9", 370.000, 369.000],
  ["M9", 370.000, 375.000],
  ["M9", 370.000, 381.000],
  ["M9", 380.000, 419.000],
  ["M9", 380.000, 425.000],
  ["M9", 380.000, 431.000],
  ["M9", 370.000, 419.000],
  ["M9", 370.000, 425.000],
  ["M9", 370.000, 431.000],
  ["M9", 380.000, 469.000],
  ["M9", 380.000, 475.000],
  ["M9", 380.000, 481.000],
  ["M9", 370.000, 469.000],
  ["M9", 370.000, 475.000],
  ["M9", 370.000, 481.000],
  ["M9", 380.000, 519.000],
  ["M9", 380.000, 525.000],
  ["M9", 380.000, 531.000],
  ["M9", 370.000, 519.000],
  ["M9", 370.000, 525.000],
  ["M9", 370.000, 531.000],
  ["M9", 380.000, 569.000],
  ["M9", 380.000, 575.000],
  ["M9", 380.000, 581.000],
  ["M9", 370.000, 569.000],
  ["M9", 370.000, 575.000],
  ["M9", 370.000, 581.000],
  ["M9", 380.000, 619.000],
  ["M9", 380.000, 625.000],
  ["M9", 380.000, 631.000],
  ["M9", 370.000, 619.000],
  ["M9", 370.000, 625.000],
  ["M9", 370.000, 631.000],
  ["M9", 430.000, 19.000],
  ["M9", 430.000, 25.000],
  ["M9", 430.000, 31.000],
  ["M9", 420.000, 19.000],
  ["M9", 420.000, 25.000],
  ["M9", 420.000, 31.000],
  ["M9", 430.000, 69.000],
  ["M9", 430.000, 75.000],
  ["M9", 430.000, 81.000],
  ["M9", 420.000, 69.000],
  ["M9", 420.000, 75.000],
  ["M9", 420.000, 81.000],
  ["M9", 430.000, 119.000],
  ["M9", 430.000, 125.000],
  ["M9", 430.000, 131.000],
  ["M9", 420.000, 119.000],
  ["M9", 420.000, 125.000],
  ["M9", 420.000, 131.000],
  ["M9", 430.000, 169.000],
  ["M9", 430.000, 175.000],
  ["M9", 430.000, 181.000],
  ["M9", 420.000, 169.000],
  ["M9", 420.000, 175.000],
  ["M9", 420.000, 181.000],
  ["M9", 430.000, 219.000],
  ["M9", 430.000, 225.000],
  ["M9", 430.000, 231.000],
  ["M9", 420.000, 219.000],
  ["M9", 420.000, 225.000],
  ["M9", 420.000, 231.000],
  ["M9", 430.000, 269.000],
  ["M9", 430.000, 275.000],
  ["M9", 430.000, 281.000],
  ["M9", 420.000, 269.000],
  ["M9", 420.000, 275.000],
  ["M9", 420.000, 281.000],
  ["M9", 430.000, 319.000],
  ["M9", 430.000, 325.000],
  ["M9", 430.000, 331.000],
  ["M9", 420.000, 319.000],
  ["M9", 420.000, 325.000],
  ["M9", 420.000, 331.000],
  ["M9", 430.000, 369.000],
  ["M9", 430.000, 375.000],
  ["M9", 430.000, 381.000],
  ["M9", 420.000, 369.000],
  ["M9", 420.000, 375.000],
  ["M9", 420.000, 381.000],
  ["M9", 430.000, 419.000],
  ["M9", 430.000, 425.000],
  ["M9", 430.000, 431.000],
  ["M9", 420.000, 419.000],
  ["M9", 420.000, 425.000],
  ["M9", 420.000, 431.000],
  ["M9", 430.000, 469.000],
  ["M9", 430.000, 475.000],
  ["M9", 430.000, 481.000],
  ["M9", 420.000, 469.000],
  ["M9", 420.000, 475.000],
  ["M9", 420.000, 481.000],
  ["M9", 430.000, 519.000],
  ["M9", 430.000, 525.000],
  ["M9", 430.000, 531.000],
  ["M9", 420.000, 519.000],
  ["M9", 420.000, 525.000],
  ["M9", 420.000, 531.000],
  ["M9", 430.000, 569.000],
  ["M9", 430.000, 575.000],
  ["M9", 430.000, 581.000],
  ["M9", 420.000, 569.000],
  ["M9", 420.000, 575.000],
  ["M9", 420.000, 581.000],
  ["M9", 430.000, 619.000],
  ["M9", 430.000, 625.000],
  ["M9", 430.000, 631.000],
  ["M9", 420.000, 619.000],
  ["M9", 420.000, 625.000],
  ["M9", 420.000, 631.000],
]
sources.VSS = [
  ["M9", 55.000, 44.000],
  ["M9", 55.000, 50.000],
  ["M9", 55.000, 56.000],
  ["M9", 45.000, 44.000],
  ["M9", 45.000, 50.000],
  ["M9", 45.000, 56.000],
  ["M9", 55.000, 94.000],
  ["M9", 55.000, 100.000],
  ["M9", 55.000, 106.000],
  ["M9", 45.000, 94.000],
  ["M9", 45.000, 100.000],
  ["M9", 45.000, 106.000],
  ["M9", 55.000, 144.000],
  ["M9", 55.000, 150.000],
  ["M9", 55.000, 156.000],
  ["M9", 45.000, 144.000],
  ["M9", 45.000, 150.000],
  ["M9", 45.000, 156.000],
  ["M9", 55.000, 194.000],
  ["M9", 55.000, 200.000],
  ["M9", 55.000, 206.000],
  ["M9", 45.000, 194.000],
  ["M9", 45.000, 200.000],
  ["M9", 45.000, 206.000],
  ["M9", 55.000, 244.000],
  ["M9", 55.000, 250.000],
  ["M9", 55.000, 256.000],
  ["M9", 45.000, 244.000],
  ["M9", 45.000, 250.000],
  ["M9", 45.000, 256.000],
  ["M9", 55.000, 294.000],
  ["M9", 55.000, 300.000],
  ["M9", 55.000, 306.000],
  ["M9", 45.000, 294.000],
  ["M9", 45.000, 300.000],
  ["M9", 45.000, 306.000],
  ["M9", 55.000, 344.000],
  ["M9", 55.000, 350.000],
  ["M9", 55.000, 356.000],
  ["M9", 45.000, 344.000],
  ["M9", 45.000, 350.000],
  ["M9", 45.000, 356.000],
  ["M9", 55.000, 394.000],
  ["M9", 55.000, 400.000],
  ["M9", 55.000, 406.000],
  ["M9", 45.000, 394.000],
  ["M9", 45.000, 400.000],
  ["M9", 45.000, 406.000],
  ["M9", 55.000, 444.000],
  ["M9", 55.000, 450.000],
  ["M9", 55.000, 456.000],
  ["M9", 45.000, 444.000],
  ["M9", 45.000, 450.000],
  ["M9", 45.000, 456.000],
  ["M9", 55.000, 494.000],
  ["M9", 55.000, 500.000],
  ["M9", 55.000, 506.000],
  ["M9", 45.000, 494.000],
  ["M9", 45.000, 500.000],
  ["M9", 45.000, 506.000],
  ["M9", 55.000, 544.000],
  ["M9", 55.000, 550.000],
  ["M9", 55.000, 556.000],
  ["M9", 45.000, 544.000],
  ["M9", 45.000, 550.000],
  ["M9", 45.000, 556.000],
  ["M9", 55.000, 594.000],
  ["M9", 55.000, 600.000],
  ["M9", 55.000, 606.000],
  ["M9", 45.000, 594.000],
  ["M9", 45.000, 600.000],
  ["M9", 45.000, 606.000],
  ["M9", 55.000, 644.000],
  ["M9", 55.000, 650.000],
  ["M9", 55.000, 656.000],
  ["M9", 45.000, 644.000],
  ["M9", 45.000, 650.000],
  ["M9", 45.000, 656.000],
  ["M9", 105.000, 44.000],
  ["M9", 105.000, 50.000],
  ["M9", 105.000, 56.000],
  ["M9", 95.000, 44.000],
  ["M9", 95.000, 50.000],
  ["M9", 95.000, 56.000],
  ["M9", 105.000, 94.000],
  ["M9", 105.000, 100.000],
  ["M9", 105.000, 106.000],
  ["M9", 95.000, 94.000],
  ["M9", 95.000, 100.000],
  ["M9", 95.000, 106.000],
  ["M9", 105.000, 144.000],
  ["M9", 105.000, 150.000],
  ["M9", 105.000, 156.000],
  ["M9", 95.000, 144.000],
  ["M9", 95.000, 150.000],
  ["M9", 95.000, 156.000],
  ["M9", 105.000, 194.000],
  ["M9", 105.000, 200.000],
  ["M9", 105.000, 206.000],
  ["M9", 95.000, 194.000],
  ["M9", 95.000, 200.000],
  ["M9", 95.000, 206.000],
  ["M9", 105.000, 244.000],
  ["M9", 105.000, 250.000],
  ["M9", 105.000, 256.000],
  ["M9", 95.000, 244.000],
  ["M9", 95.000, 250.000],
  ["M9", 95.000, 256.000],
  ["M9", 105.000, 294.000],
  ["M9", 105.000, 300.000],
  ["M9", 105.000, 306.000],
  ["M9", 95.000, 294.000],
  ["M9", 95.000, 300.000],
  ["M9", 95.000, 306.000],
  ["M9", 105.000, 344.000],
  ["M9", 105.000, 350.000],
  ["M9", 105.000, 356.000],
  ["M9", 95.000, 344.000],
  ["M9", 95.000, 350.000],
  ["M9", 95.000, 356.000],
  ["M9", 105.000, 394.000],
  ["M9", 105.000, 400.000],
  ["M9", 105.000, 406.000],
  ["M9", 95.000, 394.000],
  ["M9", 95.000, 400.000],
  ["M9", 95.000, 406.000],
  ["M9", 105.000, 444.000],
  ["M9", 105.000, 450.000],
  ["M9", 105.000, 456.000],
  ["M9", 95.000, 444.000],
  ["M9", 95.000, 450.000],
  ["M9", 95.000, 456.000],
  ["M9", 105.000, 494.000],
  ["M9", 105.000, 500.000],
  ["M9", 105.000, 506.000],
  ["M9", 95.000, 494.000],
  ["M9", 95.000, 500.000],
  ["M9", 95.000, 506.000],
  ["M9", 105.000, 544.000],
  ["M9", 105.000, 550.000],
  ["M9", 105.000, 556.000],
  ["M9", 95.000, 544.000],
  ["M9", 95.000, 550.000],
  ["M9", 95.000, 556.000],
  ["M9", 105.000, 594.000],
  ["M9", 105.000, 600.000],
  ["M9", 105.000, 606.000],
  ["M9", 95.000, 594.000],
  ["M9", 95.000, 600.000],
  ["M9", 95.000, 606.000],
  ["M9", 105.000, 644.000],
  ["M9", 105.000, 650.000],
  ["M9", 105.000, 656.000],
  ["M9", 95.000, 644.000],
  ["M9", 95.000, 650.000],
  ["M9", 95.000, 656.000],
  ["M9", 155.000, 44.000],
  ["M9", 155.000, 50.000],
  ["M9", 155.000, 56.000],
  ["M9", 145.000, 44.000],
  ["M9", 145.000, 50.000],
  ["M9", 145.000, 56.000],
  ["M9", 155.000, 94.000],
  ["M9", 155.000, 100.000],
  ["M9", 155.000, 106.000],
  ["M9", 145.000, 94.000],
  ["M9", 145.000, 100.000],
  ["M9", 145.000, 106.000],
  ["M9", 155.000, 144.000],
  ["M9", 155.000, 150.000],
  ["M9", 155.000, 156.000],
  ["M9", 145.000, 144.000],
  ["M9", 145.000, 150.000],
  ["M9", 145.000, 156.000],
  ["M9", 155.000, 194.000],
  ["M9", 155.000, 200.000],
  ["M9", 155.000, 206.000],
  ["M9", 145.000, 194.000],
  ["M9", 145.000, 200.000],
  ["M9", 145.000, 206.000],
  ["M9", 155.000, 244.000],
  ["M9", 155.000, 250.000],
  ["M9", 155.000, 256.000],
  ["M9", 145.000, 244.000],
  ["M9", 145.000, 250.000],
  ["M9", 145.000, 256.000],
  ["M9", 155.000, 294.000],
  ["M9", 155.000, 300.000],
  ["M9", 155.000, 306.000],
  ["M9", 145.000, 294.000],
  ["M9", 145.000, 300.000],
  ["M9", 145.000, 306.000],
  ["M9", 155.000, 344.000],
  ["M9", 155.000, 350.000],
  ["M9", 155.000, 356.000],
  ["M9", 145.000, 344.000],
  ["M9", 145.000, 350.000],
  ["M9", 145.000, 356.000],
  ["M9", 155.000, 394.000],
  ["M9", 155.000, 400.000],
  ["M9", 155.000, 406.000],
  ["M9", 145.000, 394.000],
  ["M9", 145.000, 400.000],
  ["M9", 145.000, 406.000],
  ["M9", 155.000, 444.000],
  ["M9", 155.000, 450.000],
  ["M9", 155.000, 456.000],
  ["M9", 145.000, 444.000],
  ["M9", 145.000, 450.000],
  ["M9", 145.000, 456.000],
  ["M9", 155.000, 494.000],
  ["M9", 155.000, 500.000],
  ["M9", 155.000, 506.000],
  ["M9", 145.000, 494.000],
  ["M9", 145.000, 500.000],
  ["M9", 145.000, 506.000],
  ["M9", 155.000, 544.000],
  ["M9", 155.000, 550.000],
  ["M9", 155.000, 556.000],
  ["M9", 145.000, 544.000],
  ["M9", 145.000, 550.000],
  ["M9", 145.000, 556.000],
  ["M9", 155.000, 594.000],
  ["M9", 155.000, 600.000],
  ["M9", 155.000, 606.000],
  ["M9", 145.000, 594.000],
  ["M9", 145.000, 600.000],
  ["M9", 145.000, 606.000],
  ["M9", 155.000, 644.000],
  ["M9", 155.000, 650.000],
  ["M9", 155.000, 656.000],
  ["M9", 145.000, 644.000],
  ["M9", 145.000, 650.000],
  ["M9", 145.000, 656.000],
  ["M9", 205.000, 44.000],
  ["M9", 205.000, 50.000],
  ["M9", 205.000, 56.000],
  ["M9", 195.000, 44.000],
  ["M9", 195.000, 50.000],
  ["M9", 195.000, 56.000],
  ["M9", 205.000, 94.000],
  ["M9", 205.000, 100.000],
  ["M9", 205.000, 106.000],
  ["M9", 195.000, 94.000],
  ["M9", 195.000, 100.000],
  ["M9", 195.000, 106.000],
  ["M9", 205.000, 144.000],
  ["M9", 205.000, 150.000],
  ["M9", 205.000, 156.000],
  ["M9", 195.000, 144.000],
  ["M9", 195.000, 150.000],
  ["M9", 195.000, 156.000],
  ["M9", 205.000, 194.000],
  ["M9", 205.000, 200.000],
  ["M9", 205.000, 206.000],
  ["M9", 195.000, 194.000],
  ["M9", 195.000, 200.000],
  ["M9", 195.000, 206.000],
  ["M9", 205.000, 244.000],
  ["M9", 205.000, 250.000],
  ["M9", 205.000, 256.000],
  ["M9", 195.000, 244.000],
  ["M9", 195.000, 250.000],
  ["M9", 195.000, 256.000],
  ["M9", 205.000, 294.000],
  ["M9", 205.000, 300.000],
  ["M9", 205.000, 306.000],
  ["M9", 195.000, 294.000],
  ["M9", 195.000, 300.000],
  ["M9", 195.000, 306.000],
  ["M9", 205.000, 344.000],
  ["M9", 205.000, 350.000],
  ["M9", 205.000, 356.000],
  ["M9", 195.000, 344.000],
  ["M9", 195.000, 350.000],
  ["M9", 195.000, 356.000],
  ["M9", 205.000, 394.000],
  ["M9", 205.000, 400.000],
  ["M9", 205.000, 406.000],
  ["M9", 195.000, 394.000],
  ["M9", 195.000, 400.000],
  ["M9", 195.000, 406.000],
  ["M9", 205.000, 444.000],
  ["M9", 205.000, 450.000],
  ["M9", 205.000, 456.000],
  ["M9", 195.000, 444.000],
  ["M9", 195.000, 450.000],
  ["M9", 195.000, 456.000],
  ["M9", 205.000, 494.000],
  ["M9", 205.000, 500.000],
  ["M9", 205.000, 506.000],
  ["M9", 195.000, 494.000],
  ["M9", 195.000, 500.000],
  ["M9", 195.000, 506.000],
  ["M9", 205.000, 544.000],
  ["M9", 205.000, 550.000],
  ["M9", 205.000, 556.000],
  ["M9", 195.000, 544.000],
  ["M9", 195.000, 550.000],
  ["M9", 195.000, 556.000],
  ["M9", 205.000, 594.000],
  ["M9", 205.000, 600.000],
  ["M9", 205.000, 606.000],
  ["M9", 195.000, 594.000],
  ["M9", 195.000, 600.000],
  ["M9", 195.000, 606.000],
  ["M9", 205.000, 644.000],
  ["M9", 205.000, 650.000],
  ["M9", 205.000, 656.000],
  ["M9", 195.000, 644.000],
  ["M9", 195.000, 650.000],
  ["M9", 195.000, 656.000],
  ["M9", 255.000, 44.000],
  ["M9", 255.000, 50.000],
  ["M9", 255.000, 56.000],
  ["M9", 245.000, 44.000],
  ["M9", 245.000, 50.000],
  ["M9", 245.000, 56.000],
  ["M9", 255.000, 94.000],
  ["M9", 255.000, 100.000],
  ["M9", 255.000, 106.000],
  ["M9", 245.000, 94.000],
  ["M9", 245.000, 100.000],
  ["M9", 245.000, 106.000],
  ["M9", 255.000, 144.000],
  ["M9", 255.000, 150.000],
  ["M9", 255.000, 156.000],
  ["M9", 245.000, 144.000],
  ["M9", 245.000, 150.000],
  ["M9", 245.000, 156.000],
  ["M9", 255.000, 194.000],
  ["M9", 255.000, 200.000],
  ["M9", 255.000, 206.000],
  ["M9", 245.000, 194.000],
  ["M9", 245.000, 200.000],
  ["M9", 245.000, 206.000],
  ["M9", 255.000, 244.000],
  ["M9", 255.000, 250.000],
  ["M9", 255.000, 256.000],
  ["M9", 245.000, 244.000],
  ["M9", 245.000, 250.000],
  ["M9", 245.000, 256.000],
  ["M9", 255.000, 294.000],
  ["M9", 255.000, 300.000],
  ["M9", 255.000, 306.000],
  ["M9", 245.000, 294.000],
  ["M9", 245.000, 300.000],
  ["M9", 245.000, 306.000],
  ["M9", 255.000, 344.000],
  ["M9", 255.000, 350.000],
  ["M9", 255.000, 356.000],
  ["M9", 245.000, 344.000],
  ["M9", 245.000, 350.000],
  ["M9", 245.000, 356.000],
  ["M9", 255.000, 394.000],
  ["M9", 255.000, 400.000],
  ["M9", 255.000, 406.000],
  ["M9", 245.000, 394.000],
  ["M9", 245.000, 400.000],
  ["M9", 245.000, 406.000],
  ["M9", 255.000, 444.000],
  ["M9", 255.000, 450.000],
  ["M9", 255.000, 456.000],
  ["M9", 245.000, 444.000],
  ["M9", 245.000, 450.000],
  ["M9", 245.000, 456.000],
  ["M9", 255.000, 494.000],
  ["M9", 255.000, 500.000],
  ["M9", 255.000, 506.000],
  ["M9", 245.000, 494.000],
  ["M9", 245.000, 500.000],
  ["M9", 245.000, 506.000],
  ["M9", 255.000, 544.000],
  ["M9", 255.000, 550.000],
  ["M9", 255.000, 556.000],
  ["M9", 245.000, 544.000],
  ["M9", 245.000, 550.000],
  ["M9", 245.000, 556.000],
  ["M9", 255.000, 594.000],
  ["M9", 255.000, 600.000],
  ["M9", 255.000, 606.000],
  ["M9", 245.000, 594.000],
  ["M9", 245.000, 600.000],
  ["M9", 245.000, 606.000],
  ["M9", 255.000, 644.000],
  ["M9", 255.000, 650.000],
  ["M9", 255.000, 656.000],
  ["M9", 245.000, 644.000],
  ["M9", 245.000, 650.000],
  ["M9", 245.000, 656.000],
  ["M9", 305.000, 44.000],
  ["M9", 305.000, 50.000],
  ["M9", 305.000, 56.000],
  ["M9", 295.000, 44.000],
  ["M9", 295.000, 50.000],
  ["M9", 295.000, 56.000],
  ["M9", 305.000, 94.000],
  ["M9", 305.000, 100.000],
  ["M9", 305.000, 106.000],
  ["M9", 295.000, 94.000],
  ["M9", 295.000, 100.000],
  ["M9", 295.000, 106.000],
  ["M9", 305.000, 144.000],
  ["M9", 305.000, 150.000],
  ["M9", 305.000, 156.000],
  ["M9", 295.000, 144.000],
  ["M9", 295.000, 150.000],
  ["M9", 295.000, 156.000],
  ["M9", 305.000, 194.000],
  ["M9", 305.000, 200.000],
  ["M9", 305.000, 206.000],
  ["M9", 295.000, 194.000],
  ["M9", 295.000, 200.000],
  ["M9", 295.000, 206.000],
  ["M9", 305.000, 244.000],
  ["M9", 305.000, 250.000],
  ["M9", 305.000, 256.000],
  ["M9", 295.000, 244.000],
  ["M9", 295.000, 250.000],
  ["M9", 295.000, 256.000],
  ["M9", 305.000, 294.000],
  ["M9", 305.000, 300.000],
  ["M9", 305.000, 306.000],
  ["M9", 295.000, 294.000],
  ["M9", 295.000, 300.000],
  ["M9", 295.000, 306.000],
  ["M9", 305.000, 344.000],
  ["M9", 305.000, 350.000],
  ["M9", 305.000, 356.000],
  ["M9", 295.000, 344.000],
  ["M9", 295.000, 350.000],
  ["M9", 295.000, 356.000],
  ["M9", 305.000, 394.000],
  ["M9", 305.000, 400.000],
  ["M9", 305.000, 406.000],
  ["M9", 295.000, 394.000],
  ["M9", 295.000, 400.000],
  ["M9", 295.000, 406.000],
  ["M9", 305.000, 444.000],
  ["M9", 305.000, 450.000],
  ["M9", 305.000, 456.000],
  ["M9", 295.000, 444.000],
  ["M9", 295.000, 450.000],
  ["M9", 295.000, 456.000],
  ["M9", 305.000, 494.000],
  ["M9", 305.000, 500.000],
  ["M9", 305.000, 506.000],
  ["M9", 295.000, 494.000],
  ["M9", 295.000, 500.000],
  ["M9", 295.000, 506.000],
  ["M9", 305.000, 544.000],
  ["M9", 305.000, 550.000],
  ["M9", 305.000, 556.000],
  ["M9", 295.000, 544.000],
  ["M9", 295.000, 550.000],
  ["M9", 295.000, 556.000],
  ["M9", 305.000, 594.000],
  ["M9", 305.000, 600.000],
  ["M9", 305.000, 606.000],
  ["M9", 295.000, 594.000],
  ["M9", 295.000, 600.000],
  ["M9", 295.000, 606.000],
  ["M9", 305.000, 644.000],
  ["M9", 305.000, 650.000],
  ["M9", 305.000, 656.000],
  ["M9", 295.000, 644.000],
  ["M9", 295.000, 650.000],
  ["M9", 295.000, 656.000],
  ["M9", 355.000, 44.000],
  ["M9", 355.000, 50.000],
  ["M9", 355.000, 56.000],
  ["M9", 345.000, 44.000],
  ["M9", 345.000, 50.000],
  ["M9", 345.000, 56.000],
  ["M9", 355.000, 94.000],
  ["M9", 355.000, 100.000],
  ["M9", 355.000, 106.000],
  ["M9", 345.000, 94.000],
  ["M9", 345.000, 100.000],
  ["M9", 345.000, 106.000],
  ["M9", 355.000, 144.000],
  ["M9", 355.000, 150.000],
  ["M9", 355.000, 156.000],
  ["M9", 345.000, 144.000],
  ["M9", 345.000, 150.000],
  ["M9", 345.000, 156.000],
  ["M9", 355.000, 194.000],
  ["M9", 355.000, 200.000],
  ["M9", 355.000, 206.000],
  ["M9", 345.000, 194.000],
  ["M9", 345.000, 200.000],
  ["M9", 345.000, 206.000],
  ["M9", 355.000, 244.000],
  ["M9", 355.000, 250.000],
  ["M9", 355.000, 256.000],
  ["M9", 345.000, 244.000],
  ["M9", 345.000, 250.000],
  ["M9", 345.000, 256.000],
  ["M9", 355.000, 294.000],
  ["M9", 355.000, 300.000],
  ["M9", 355.000, 306.000],
  ["M9", 345.000, 294.000],
  ["M9", 345.000, 300.000],
  ["M9", 345.000, 306.000],
  ["M9", 355.000, 344.000],
  ["M9", 355.000, 350.000],
  ["M9", 355.000, 356.000],
  ["M9", 345.000, 344.000],
  ["M9", 345.000, 350.000],
  ["M9", 345.000, 356.000],
  ["M9", 355.000, 394.000],
  ["M9", 355.000, 400.000],
  ["M9", 355.000, 406.000],
  ["M9", 345.000, 394.000],
  ["M9", 345.000, 400.000],
  ["M9", 345.000, 406.000],
  ["M9", 355.000, 444.000],
  ["M9", 355.000, 450.000],
  ["M9", 355.000, 456.000],
  ["M9", 345.000, 444.000],
  ["M9", 345.000, 450.000],
  ["M9", 345.000, 456.000],
  ["M9", 355.000, 494.000],
  ["M9", 355.000, 500.000],
  ["M9", 355.000, 506.000],
  ["M9", 345.000, 494.000],
  ["M9", 345.000, 500.000],
  ["M9", 345.000, 506.000],
  ["M9", 355.000, 544.000],
  ["M9", 355.000, 550.000],
  ["M9", 355.000, 556.000],
  ["M9", 345.000, 544.000],
  ["M9", 345.000, 550.000],
  ["M9", 345.000, 556.000],
  ["M9", 355.000, 594.000],
  ["M9", 355.000, 600.000],
  ["M9", 355.000, 606.000],
  ["M9", 345.000, 594.000],
  ["M9", 345.000, 600.000],
  ["M9", 345.000, 606.000],
  ["M9", 355.000, 644.000],
  ["M9", 355.000, 650.000],
  ["M9", 355.000, 656.000],
  ["M9", 345.000, 644.000],
  ["M9", 345.000, 650.000],
  ["M9", 345.000, 656.000],
  ["M9", 405.000, 44.000],
  ["M9", 405.000, 50.000],
  ["M9", 405.000, 56.000],
  ["M9", 395.000, 44.000],
  ["M9", 395.000, 50.000],
  ["M9", 395.000, 56.000],
  ["M9", 405.000, 94.000],
  ["M9", 405.000, 100.000],
  ["M9", 405.000, 106.000],
  ["M9", 395.000, 94.000],
  ["M9", 395.000, 100.000],
  ["M9", 395.000, 106.000],
  ["M9", 405.000, 144.000],
  ["M9", 405.000, 150.000],
  ["M9", 405.000, 156.000],
  ["M9", 395.000, 144.000],
  ["M9", 395.000, 150.000],
  ["M9", 395.000, 156.000],
  ["M9", 405.000, 194.000],
  ["M9", 405.000, 200.000],
  ["M9", 405.000, 206.000],
  ["M9", 395.000, 194.000],
  ["M9", 395.000, 200.000],
  ["M9", 395.000, 206.000],
  ["M9", 405.000, 244.000],
  ["M9", 405.000, 250.000],
  ["M9", 405.000, 256.000],
  ["M9", 395.000, 244.000],
  ["M9", 395.000, 250.000],
  ["M9", 395.000, 256.000],
  ["M9", 405.000, 294.000],
  ["M9", 405.000, 300.000],
  ["M9", 405.000, 306.000],
  ["M9", 395.000, 294.000],
  ["M9", 395.000, 300.000],
  ["M9", 395.000, 306.000],
  ["M9", 405.000, 344.000],
  ["M9", 405.000, 350.000],
  ["M9", 405.000, 356.000],
  ["M9", 395.000, 344.000],
  ["M9", 395.000, 350.000],
  ["M9", 395.000, 356.000],
  ["M9", 405.000, 394.000],
  ["M9", 405.000, 400.000],
  ["M9", 405.000, 406.000],
  ["M9", 395.000, 394.000],
  ["M9", 395.000, 400.000],
  ["M9", 395.000, 406.000],
  ["M9", 405.000, 444.000],
  ["M9", 405.000, 450.000],
  ["M9", 405.000, 456.000],
  ["M9", 395.000, 444.000],
  ["M9", 395.000, 450.000],
  ["M9", 395.000, 456.000],
  ["M9", 405.000, 494.000],
  ["M9", 405.000, 500.000],
  ["M9", 405.000, 506.000],
  ["M9", 395.000, 494.000],
  ["M9", 395.000, 500.000],
  ["M9", 395.000, 506.000],
  ["M9", 405.000, 544.000],
  ["M9", 405.000, 550.000],
  ["M9", 405.000, 556.000],
  ["M9", 395.000, 544.000],
  ["M9", 395.000, 550.000],
  ["M9", 395.000, 556.000],
  ["M9", 405.000, 594.000],
  ["M9", 405.000, 600.000],
  ["M9", 405.000, 606.000],
  ["M9", 395.000, 594.000],
  ["M9", 395.000, 600.000],
  ["M9", 395.000, 606.000],
  ["M9", 405.000, 644.000],
  ["M9", 405.000, 650.000],
  ["M9", 405.000, 656.000],
  ["M9", 395.000, 644.000],
  ["M9", 395.000, 650.000],
  ["M9", 395.000, 656.000],
]

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.synced"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage reset synchronizer; in test mode the synchronizer is bypassed and scan controls the reset"

# Reserved fields of the quote and order words are ignored, and the cross word's reserved bits
# are driven low.
[[allow]]
what = "unread_input"
names = ["order_data[78]", "order_data[79]", "order_data[80]", "order_data[81]", "order_data[82]", "order_data[83]", "order_data[84]", "order_data[85]", "order_data[86]", "order_data[87]", "order_data[88]", "order_data[89]", "order_data[90]", "order_data[91]", "order_data[92]", "order_data[93]", "order_data[94]", "order_data[95]", "order_data[96]", "order_data[97]", "order_data[98]", "order_data[99]", "order_data[100]", "order_data[101]", "order_data[102]", "order_data[103]", "order_data[104]", "order_data[105]", "order_data[106]", "order_data[107]", "order_data[108]", "order_data[109]", "order_data[110]", "order_data[111]", "order_data[112]", "order_data[113]", "order_data[114]", "order_data[115]", "order_data[116]", "order_data[117]", "order_data[118]", "order_data[119]", "order_data[120]", "order_data[121]", "order_data[122]", "order_data[123]", "order_data[124]", "order_data[125]", "quote0_data[11]", "quote0_data[12]", "quote0_data[13]", "quote0_data[14]", "quote0_data[15]", "quote1_data[11]", "quote1_data[12]", "quote1_data[13]", "quote1_data[14]", "quote1_data[15]", "quote2_data[11]", "quote2_data[12]", "quote2_data[13]", "quote2_data[14]", "quote2_data[15]", "quote3_data[11]", "quote3_data[12]", "quote3_data[13]", "quote3_data[14]", "quote3_data[15]"]
reason = "reserved fields of the order word (bits 125:78) and of each quote word (bits 15:11)"

[[allow]]
what = "constant_output"
names = ["cross_data[108]", "cross_data[109]", "cross_data[110]", "cross_data[111]", "cross_data[112]", "cross_data[113]", "cross_data[114]", "cross_data[115]", "cross_data[116]", "cross_data[117]", "cross_data[118]", "cross_data[119]", "cross_data[120]", "cross_data[121]", "cross_data[122]", "cross_data[123]", "cross_data[124]", "cross_data[125]", "cross_data[126]", "cross_data[127]"]
reason = "reserved bits 127:108 of the cross word, driven low"
