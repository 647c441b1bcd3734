# Hand-off views of the routed shard: LEF, and Liberty at one corner per session
source $::env(PROJECT_ROOT)/flow/common/platform.tcl

# With several corners loaded the fast model gets the slow clock-to-output, so each corner
# is written by a session of its own.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF typ TT} $corner]
set libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[lsearch -all -inline -not \
      [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_*.lib*] *_250407.lib*]
  }
}
foreach lib [concat $libs $macro_liberty_files] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)

# The views' constraints are the functional ones without set_driving_cell, because the model
# would otherwise count the clock port's driver into every arc.
set views $::env(LEVEL_DIR)/views
file mkdir $views
set source [open $::env(PROJECT_ROOT)/constraints/peg_shard_func.sdc]
set sdc [open $views/peg_shard_views.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $views/peg_shard_views.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/peg_shard_$corner.spef
read_spef $views/peg_shard_$corner.spef

write_timing_model -library_name peg_shard_$corner $::env(LEVEL_DIR)/peg_shard_$corner.lib
# The published latency: the mean late arrival at the registers and SRAM clock pins, at SS,
# extracted, from the core_clk pin without a driver. The same with the constraints' driving cell
# on the pin, as sign-off measures it, goes beside it; the models are already written.
if {$corner eq "slow"} {
  source $::env(PROJECT_ROOT)/flow/common/clock_latency.tcl
  report_clock_latency_summary core_clk $::env(LEVEL_DIR)/reports/published_latency.txt
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
  report_clock_latency_summary core_clk $::env(LEVEL_DIR)/reports/published_latency_driven.txt
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/peg_shard.lef
}
