# Placed timing of one mode: setup at SS, hold at FF, with estimated parasitics and ideal clocks
# usage: LEVEL=... MODE=... REPORT_DATABASE=... openroad -exit report_timing.tcl
source $::env(PROJECT_ROOT)/flow/common/platform.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
read_db $::env(REPORT_DATABASE)

# The SRAM has only a typical view, which serves both corners.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $liberty_files($corner) $macro_liberty_files] {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(PROJECT_ROOT)/constraints/${level}_${mode}.sdc
source $platform_dir/setRC.tcl

# As in the design checks, clock gates keep their clock in shift mode, which OpenSTA would
# otherwise stop at a test enable held high.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}
estimate_parasitics -placement

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
set prefix $reports/[file rootname [file tail $::env(REPORT_DATABASE)]]_$mode
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} > ${prefix}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 > ${prefix}_hold.txt
set summary [open ${prefix}_summary.txt w]
puts $summary [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" $mode \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $summary
puts [exec cat ${prefix}_summary.txt]
