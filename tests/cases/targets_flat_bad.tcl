# Flat timing figures of all six sessions with six faults, for the summary to catch: setup missed
# in func at slow, no hold figure in shift at fast, 9 ps of hold into u_shard_3 at fast, 600 ps of
# insertion, 120 ps of skew and u_shard_5 30 ps off the published latency.
set output $::env(CASE_OUTPUT)
file mkdir $output

foreach mode {func shift capture} {
  foreach corner {slow fast} {
    set figures [dict create mode $mode corner $corner estimate 0 \
      setup_wns 35.0 setup_tns 0.0 hold_wns 16.0 hold_tns 0.0]
    for {set index 0} {$index < 8} {incr index} {
      dict set figures boundary_hold_input_u_shard_$index 22.0
      dict set figures boundary_hold_output_u_shard_$index 18.0
    }
    if {$mode eq "func"} {
      dict set figures srams 56
      dict set figures sinks 53164
      dict set figures sinks_unclocked 0
      dict set figures insertion_max 575.0
      dict set figures insertion_min 480.0
      dict set figures skew 84.0
      for {set index 0} {$index < 8} {incr index} {
        dict set figures pin_arrival_u_shard_$index 310.0
        dict set figures latency_u_shard_$index 224.0
        dict set figures pin_transition_u_shard_$index 35.0
      }
      dict set figures published_latency 220
    }
    set files($mode,$corner) $figures
  }
}

# faults
dict set files(func,slow) setup_wns -12.0
dict unset files(shift,fast) hold_wns
dict set files(capture,fast) boundary_hold_input_u_shard_3 9.0
dict set files(func,slow) insertion_max 600.0
dict set files(func,slow) skew 120.0
dict set files(func,slow) latency_u_shard_5 250.0

foreach key [array names files] {
  lassign [split $key ,] mode corner
  set handle [open $output/${mode}_$corner.txt w]
  dict for {name value} $files($key) { puts $handle "$name $value" }
  close $handle
  foreach check {setup hold} {
    set handle [open $output/${mode}_${corner}_${check}_worst.rpt w]
    puts $handle "Startpoint: u_shard_0/link_valid\[0\]\$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)"
    puts $handle "Endpoint: u_shard_0/issue_valid\$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)"
    puts $handle "          35.00   slack (MET)"
    close $handle
  }
}
