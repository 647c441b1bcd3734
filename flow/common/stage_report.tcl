# Timing and area summary of a stage: setup at SS, hold at FF

proc stage_report {stage} {
  set reports $::env(LEVEL_DIR)/reports
  file mkdir $reports
  set summary $reports/${stage}_summary.txt
  set out [open $summary w]
  puts $out "$stage: worst setup over the corners (SS), worst hold over the corners (FF)"
  close $out
  report_worst_slack -max >> $summary
  report_tns -max >> $summary
  report_worst_slack -min >> $summary
  report_tns -min >> $summary
  report_design_area >> $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_hold.txt
  puts [exec head -20 $summary]
}
