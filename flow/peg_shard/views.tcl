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

# The views read the functional constraints without their driving cells, which the model would
# count into every arc, and with the transitions that the top guarantees at the pins instead. The
# fast view, which decides hold at the top, has sharp data inputs, as the strongest top buffer gives.
set views $::env(LEVEL_DIR)/views
file mkdir $views
set sdc_file $::env(PROJECT_ROOT)/constraints/peg_shard_func.sdc
set source [open $sdc_file]
set sdc_text [read $source]
close $source
if {![regexp -line {^set clock_pin_transition (\S+)$} $sdc_text -> clock_transition] ||
    ![regexp -line {^set data_pin_transition (\S+)$} $sdc_text -> data_transition]} {
  puts "views: FAIL: no pin transitions in $sdc_file"
  exit 1
}
set sdc [open $views/peg_shard_views.sdc w]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* $line]} { puts $sdc $line }
}
close $sdc
set ::clock_tree_built 1
read_sdc $views/peg_shard_views.sdc
set_propagated_clock [all_clocks]
set_input_transition $clock_transition [get_ports core_clk]
set fast_data_transition 20
set_input_transition [expr {$corner eq "fast" ? $fast_data_transition : $data_transition}] [all_inputs -no_clocks]

# Extracted parasitics reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/peg_shard_$corner.spef
read_spef $views/peg_shard_$corner.spef

set model $::env(LEVEL_DIR)/peg_shard_$corner.lib
write_timing_model -library_name peg_shard_$corner $model.raw

# Every input pin carries its transition limit, so that the top's repair and sign-off hold the
# slew at the pins to what the model was characterized at.
set source [open $model.raw]
set lib [open $model w]
set pin ""
foreach line [split [read $source] \n] {
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
  puts $lib $line
  if {[regexp {^(\s*)direction : input;} $line -> indent]} {
    set limit [expr {$pin eq "core_clk" ? $clock_transition : $data_transition}]
    puts $lib "${indent}max_transition : $limit;"
  }
}
close $source
close $lib
file delete $model.raw

# The published latency: the mean late arrival at the registers and SRAM clock pins at SS,
# extracted, from the core_clk pin at its stated transition. The arrival at the pin's own loads
# goes beside it, since flat timing counts from there.
if {$corner eq "slow"} {
  source $::env(PROJECT_ROOT)/flow/common/clock_latency.tcl
  report_clock_latency_summary core_clk $::env(LEVEL_DIR)/reports/published_latency.txt
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/peg_shard.lef
}
