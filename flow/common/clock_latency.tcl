# Late clock arrival at the registers and macro clock pins, at the loaded corner

proc clock_sink_arrival {pin} {
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict size $arrivals]} { return "" }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

proc report_clock_latency_summary {clock file} {
  sta::worst_slack_cmd max
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_pins [get_pins [$inst getName]/clk] }
  }
  set sum 0.0
  set count 0
  set earliest ""
  set latest ""
  foreach pin [concat [sta::all_registers -clock_pins] $macro_pins] {
    set arrival [clock_sink_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  file mkdir [file dirname $file]
  set out [open $file w]
  puts $out [format "late clock arrival at %d sinks: mean %.1f ps, earliest %.1f ps, latest %.1f ps" \
    $count [expr {$sum / $count}] $earliest $latest]
  foreach pin $macro_pins {
    puts $out [format "%s %.1f ps" [get_full_name $pin] [clock_sink_arrival $pin]]
  }
  puts $out "mean arrival by the budgets' measure: [mean_clock_arrival $clock] ps"
  set entry ""
  foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [clock_sink_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    if {$arrival ne "" && ($entry eq "" || $arrival < $entry)} { set entry $arrival }
  }
  if {$entry ne ""} {
    puts $out [format "arrival at the clock pin's loads: %.1f ps" $entry]
  }
  close $out
  puts [exec cat $file]
}
