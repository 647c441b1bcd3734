# Taps and power grid: M1 and M2 rails, M7 straps onto the shards' M6 pins, M8 and M9 mesh

read_db $::env(STAGE_INPUT)

# Taps, with a row halo of one cell height and a few sites around each shard
tapcell -distance 25 -halo_width_x 1.08 -halo_width_y 0.54 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 straps of each net are 10 um apart, VDD centred on multiples of 10 um and VSS
# between them. A 16 um bump centred between two straps of its net (VDD at 25 + 50k um, VSS at
# 50 + 50k um) then covers two of them, and bumps.tcl puts the feed points there.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.428
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 8.92 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 8.92 -starts_with POWER

# V6 and V8 cuts are spread to the spacing that the kit's rule deck wants, wider than the LEF's.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# shards: the top's M7 straps land on their M6 power pins
define_pdn_grid -name shards -voltage_domains CORE -macro -cells peg_shard
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $::env(STAGE_OUTPUT)
