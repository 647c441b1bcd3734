# Flat timing of the top and its eight shards in one mode at one corner (OpenSTA)
set root [file dirname [file dirname [file normalize [info script]]]]
proc stop {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

# inputs
set missing {}
foreach name {FLOW_HOME FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_SHARD_NETLIST FLAT_PUBLISHED_LATENCY FLAT_SHARD_ENTRY FLAT_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { lappend missing $name }
}
set estimate [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
if {!$estimate} {
  foreach name {FLAT_TOP_SPEF FLAT_SHARD_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { lappend missing $name }
  }
}
if {[llength $missing]} { stop "not set: $missing" }
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set output $::env(FLAT_OUTPUT)
set published $::env(FLAT_PUBLISHED_LATENCY)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SHARD_NETLIST) $root/constraints/damodar_peg_${mode}.sdc]
if {!$estimate} { lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_SHARD_SPEF) }
foreach file $inputs {
  if {![file exists $file]} { stop "no file $file" }
}
if {$corner ni {slow fast}} { stop "corner '$corner' is neither slow nor fast" }
if {![string is double -strict $published]} { stop "published latency '$published' is no number" }
file mkdir $output
set prefix $output/${mode}_$corner

# Liberty: the platform's WC (slow) or BC (fast) NLDM list for each threshold voltage that the
# flow uses, read from the platform's own settings, and the SRAM's typical view at both corners.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set handle [open $platform_dir/config.mk]
set settings [string map [list "\\\n" " "] [read $handle]]
close $handle
set list_name [expr {$corner eq "slow" ? "WC_NLDM_LIB_FILES_T" : "BC_NLDM_LIB_FILES_T"}]
if {![regexp -line "^export $list_name\\s*=(.*)$" $settings -> templates]} {
  stop "no $list_name in $platform_dir/config.mk"
}
set liberty_files {}
foreach vt {L R SL} {
  foreach template $templates {
    lappend liberty_files [string map [list {$(LIB_DIR)} $platform_dir/lib/NLDM PLACEHOLDER $vt] $template]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/fakeram_256x128.lib
suppress_msg 1212
foreach file $liberty_files {
  if {![file exists $file]} { stop "no Liberty file $file" }
  read_liberty $file
}

# netlists: the shard is read as logic, not as its timing model
read_verilog $::env(FLAT_SHARD_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design damodar_peg
set shards [lsort -dictionary [lmap cell [get_cells -filter "ref_name == peg_shard" *] {get_full_name $cell}]]
if {[llength $shards] != 8} { stop "found [llength $shards] peg_shard instances, the top has 8" }
foreach shard $shards {
  if {![llength [get_cells -quiet $shard/*]]} {
    stop "$shard is empty, so the shard netlist did not define peg_shard"
  }
}

# Parasitics come before the constraints, since the port budgets are measured at SDC time.
if {$estimate} {
  puts "flat_timing: ESTIMATE: no parasitics read (FLAT_NO_SPEF=1), wires count as zero"
} else {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach shard $shards {
    read_spef -path $shard $::env(FLAT_SHARD_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $root/constraints/damodar_peg_${mode}.sdc
set_propagated_clock [all_clocks]

# The top's constraints time each shard by its model, which already holds the SRAM derate.
# Flat, the SRAMs are cells of their own, and their typical-only view takes 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# In shift mode the clock gates' test enables are high, and OpenSTA passes no clock edge through
# an ICG held open that way. Their SE is held low here so that the gated flops keep their clock.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

# results go to a file of "key value" lines
set results [open $prefix.txt w]
puts $results "mode $mode"
puts $results "corner $corner"
puts $results "estimate $estimate"
proc result {key value} {
  puts $::results "$key $value"
  puts "flat_timing: $::mode $::corner $key $value"
}
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }

# whole design
result setup_wns [ps [sta::worst_slack_cmd max]]
result setup_tns [ps [sta::total_negative_slack_cmd max]]
result hold_wns [ps [sta::worst_slack_cmd min]]
result hold_tns [ps [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > ${prefix}_hold.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 > ${prefix}_setup_worst.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1 > ${prefix}_hold_worst.rpt

# Hold across each shard boundary: paths through the shard's data inputs, and through its outputs.
set boundary [open ${prefix}_boundary.rpt w]
foreach shard $shards {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $shard/*] {
      if {[get_full_name $pin] ne "$shard/core_clk"} { lappend pins $pin }
    }
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      result boundary_hold_${direction}_$shard none
      continue
    }
    set path [lindex $paths 0]
    result boundary_hold_${direction}_$shard [ps [$path slack]]
    puts $boundary "$shard $direction: [get_full_name [$path pin]] [ps [$path slack]] ps"
  }
}
close $boundary

# Clock sinks: the edge-triggered registers that core_clk reaches and the SRAM clock pins.
# Clock gates are no sinks. Arrivals are the late (max) ones, and the early ones for the least.
if {$mode eq "func"} {
  set sinks {}
  foreach pin [get_pins [all_registers -edge_triggered -clock_pins -clock core_clk]] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
  foreach pin [get_pins -of_objects $srams -filter "lib_pin_name == clk"] {
    dict set sinks [get_full_name $pin] $pin
  }
  set sinks [dict values $sinks]
  result srams [llength $srams]
  sta::worst_slack_cmd max
  set late {}
  set early {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      set times {}
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 0] eq "core_clk"} { lappend times $time }
      }
      if {![llength $times]} continue
      dict set [expr {$side eq "max" ? "late" : "early"}] [get_full_name $pin] \
        [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
    }
  }
  result sinks [llength $sinks]
  set unclocked [open ${prefix}_unclocked.rpt w]
  foreach pin $sinks {
    if {![dict exists $late [get_full_name $pin]]} { puts $unclocked [get_full_name $pin] }
  }
  close $unclocked
  result sinks_unclocked [expr {[llength $sinks] - [dict size $late]}]
  if {[dict size $late] && [dict size $early]} {
    set latest [tcl::mathfunc::max {*}[dict values $late]]
    set earliest_late [tcl::mathfunc::min {*}[dict values $late]]
    result insertion_max [format %.1f $latest]
    result insertion_min [format %.1f [tcl::mathfunc::min {*}[dict values $early]]]
    result skew [format %.1f [expr {$latest - $earliest_late}]]
  } else {
    foreach key {insertion_max insertion_min skew} { result $key none }
  }

  # Each placement's latency runs from the shard's clock pin to the mean late arrival at the
  # shard's own sinks, as the shard publishes it. The pin has no timing node in a flat netlist, so
  # the arrival at the pin's loads inside the shard, less the shard's own delay from its pin to
  # them (FLAT_SHARD_ENTRY, from the shard's published figures), stands for it. The transition at
  # those loads is reported beside it, against the one at which the latency was published.
  foreach shard $shards {
    set entry ""
    set transition 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $shard/core_clk] -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} continue
      set arrivals [dict values [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]]
      if {![llength $arrivals]} continue
      set arrival [sta::time_sta_ui [tcl::mathfunc::max {*}$arrivals]]
      if {$entry eq "" || $arrival < $entry} { set entry $arrival }
      set transition [expr {max($transition, [get_property $pin slew_max_rise])}]
    }
    set sum 0.0
    set count 0
    dict for {pin time} $late {
      if {[string match $shard/* $pin]} {
        set sum [expr {$sum + $time}]
        incr count
      }
    }
    if {$entry eq "" || !$count} {
      result latency_$shard none
      continue
    }
    set pin_arrival [expr {$entry - $::env(FLAT_SHARD_ENTRY)}]
    result pin_arrival_$shard [format %.1f $pin_arrival]
    result pin_transition_$shard [format %.1f $transition]
    result latency_$shard [format %.1f [expr {$sum / $count - $pin_arrival}]]
  }
  result published_latency $published
  report_clock_latency -clock core_clk > ${prefix}_latency.rpt
  report_clock_skew > ${prefix}_skew.rpt
}
close $results
puts "flat_timing: $mode at $corner written to $prefix.txt"
