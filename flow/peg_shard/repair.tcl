# Timing repair on the built tree: setup at SS, hold at FF
source $::env(PROJECT_ROOT)/flow/common/open_corners.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_margin.tcl
source $::env(PROJECT_ROOT)/flow/common/ports.tcl
estimate_parasitics -placement
set_max_fanout 32 [current_design]

# Margins absorb the step from estimated to extracted parasitics, which cost 9 ps of setup
# and two slew limits by 1 ps in the first routed run.
repair_design -slew_margin 5 -cap_margin 5

# The setup margin is 25 ps: the specification asks +15 ps at sign-off, and shard-09 lost 4 ps
# from global routes to sign-off. With the cluster tree (run clock-01) a margin of 15 left the
# shard's worst path, a high-fanout enable from one register, at +15.6 ps on the global routes,
# and a margin of 25 took it to +31.0 ps for 8 um2 more.
repair_timing -setup -setup_margin 25 -skip_pin_swap -max_passes 50
repair_hold core_clk 30
pad_macro_inputs 15
buffer_bare_inputs

detailed_placement
check_placement
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/stage_report.tcl
stage_report 4_2_repair

global_connect
write_db $::env(STAGE_OUTPUT)
