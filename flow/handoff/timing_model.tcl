# Timing model and parasitics of the routed top at one corner
source $::env(PROJECT_ROOT)/flow/common/platform.tcl

# With several corners loaded the fast model gets the slow clock-to-output and hides hold at
# the chip, so each corner is written by a session of its own.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typ TT fast FF} $corner]
set libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend libs {*}[lsearch -all -inline -not \
      [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_*.lib*] *_250407.lib*]
  }
}
foreach lib [concat $libs $macro_liberty_files [list $::env(HANDOFF_SHARD_LIB)]] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)

# The constraints are read without their driving cells, since the model would otherwise count
# the clock port's driving cell into every arc.
set handle [open $::env(PROJECT_ROOT)/constraints/damodar_peg_func.sdc]
set sdc_lines [split [read $handle] \n]
close $handle
set work $::env(HANDOFF_WORK)
file mkdir $work
set sdc_file $work/damodar_peg_func_${corner}_undriven.sdc
set handle [open $sdc_file w]
puts $handle [join [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell\M}] \n]
close $handle
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Extracted parasitics reach the timer only through a SPEF.
set output $::env(HANDOFF_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output/damodar_peg_$corner.spef
read_spef $output/damodar_peg_$corner.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name damodar_peg_$corner $output/damodar_peg_$corner.lib
