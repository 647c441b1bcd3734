# Fill, extraction, final timing and clock report, and the hand-off files of the top

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/corners.tcl
set block [ord::get_db_block]
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports

# fill
set fillers {}
foreach vt {L R SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Netlist, DEF and database are written before extraction, which drops the router's patches:
# written after it, the first top's GDS lacked ten M2 wires and vias.
# Every port's net carries the port's name. Chain stitching (scan_stitch.tcl) put the buffer of
# each shard chain's scan_out between the old net, which kept the port's name, and a new net on the
# port, so the netlist named an inner net after the port and wrote "assign scan_out[N] = ..." on top
# of it, a loop in gate-level simulation (sign-off's gatesim in run top-05's first sign-off). Only
# names change here: no cell, pin or wire moves.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} continue
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    set inner [string map {[ _ ] _} $name]_inner
    if {[$block findNet $inner] ne "NULL" || ![$other rename $inner]} {
      error "final: cannot rename net $name to $inner"
    }
  }
  if {![$net rename $name]} { error "final: cannot rename net [$net getName] to $name" }
  incr renamed
}
puts "final: $renamed port nets renamed to their ports"
write_verilog $level_dir/6_final.v
write_def $level_dir/6_final.def
write_db $::env(STAGE_OUTPUT)

# Extracted once and read back at each corner, since one read serves only one corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/6_final.spef
}

# timing and clock
set summary [open $reports/6_final.txt w]
puts $summary "worst setup over the corners (SS), worst hold over the corners (FF)"
close $summary
report_worst_slack -max >> $reports/6_final.txt
report_tns -max >> $reports/6_final.txt
report_worst_slack -min >> $reports/6_final.txt
report_tns -min >> $reports/6_final.txt
set summary [open $reports/6_final.txt a]
set shard_outputs [get_pins -of_objects [get_cells u_shard_*] -filter "direction == output"]
set boundary_path [find_timing_paths -path_delay min -scenes fast -through $shard_outputs -group_path_count 1]
puts $summary [format "worst hold slack at FF on paths from the shards: %.1f ps" \
  [sta::time_sta_ui [[lindex $boundary_path 0] slack]]]
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
    incr fill
  } else {
    incr cells
  }
}
puts $summary "cells $cells, with $fill fill, decap and tap cells besides"
# the router's own counts: detailed routing, and the leaf stage's routing around its kept wires
foreach {stage drc_report} [list "detailed routing" $reports/5_2_route_drc.rpt \
    "the leaf stage's routing" $reports/5_3_leaf_drc.rpt] {
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set drc_count [regexp -all -line {^violation type} [read $handle]]
    close $handle
    puts $summary "$stage left $drc_count violations"
  } else {
    puts $summary "$stage: no report at $drc_report, violations not counted"
  }
}
close $summary
puts [exec cat $reports/6_final.txt]
source $::env(TOP_FLOW)/clock_report.tcl
write_clock_report $reports/6_final_clock.txt \
  "Late arrivals at SS from the core_clk pin, extracted wires" $::env(SHARD_LATENCY)
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/6_final_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/6_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area


# GDS: the DEF streamed with the kit's cells and the shard's GDS. The layer file lists its LEFs
# relative to the DEF's folder, or the vias are lost with only a warning.
set flow_home $::env(FLOW_HOME)
set layer_file $level_dir/6_final.lyt
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
  --output $layer_file --lef-files $tech_lef {*}$cell_lefs [file normalize $::env(SHARD_LEF)] \
  --reference-dir [file normalize $level_dir]
set kit_gds {}
foreach vt {L R SL} {
  lappend kit_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set gds_files $kit_gds
# The kit's SRAM has no layout, so its cells inside the shard's GDS stay empty.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
if {[file exists $::env(SHARD_GDS)]} {
  # The merge adds same-named cells from every file together, and the shard's GDS has its own
  # copies of the kit's cells and the tech vias. The merge takes a copy of it with those cells
  # emptied, after shard_gds.py has checked that each matches the cell that replaces it.
  set shard_copy $level_dir/6_final_shard.gds
  exec klayout -zz -rd design_name=damodar_peg -rd in_def=$level_dir/6_final.def -rd in_files=[join $kit_gds " "] \
    -rd shard_file=$::env(SHARD_GDS) -rd out_file=$shard_copy -rd tech_file=$layer_file \
    -r $::env(TOP_FLOW)/shard_gds.py >@ stdout 2>@ stderr
  lappend gds_files $shard_copy
} else {
  # Streamed with an empty shard cell until the shard's GDS exists, and the report says so.
  puts "gds: no shard GDS at $::env(SHARD_GDS); the shard cells stay empty"
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*|peg_shard}
  set handle [open $reports/6_final.txt a]
  puts $handle "GDS streamed without the shard's GDS, which does not exist yet: the shard cells are empty"
  close $handle
}
exec klayout -zz -rd design_name=damodar_peg -rd in_def=$level_dir/6_final.def -rd in_files=[join $gds_files " "] \
  -rd seal_file= -rd out_file=$level_dir/6_final.gds -rd tech_file=$layer_file -rd layer_map= \
  -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr
