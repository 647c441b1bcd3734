# Flat timing figures of every mode and corner against the block's limits
if {![info exists ::env(FLAT_OUTPUT)] || $::env(FLAT_OUTPUT) eq ""} {
  puts "flat_timing_summary: FAIL: FLAT_OUTPUT is not set"
  exit 1
}
set output $::env(FLAT_OUTPUT)

# limits (ps)
set boundary_hold_margin(fast) 15.0
set boundary_hold_margin(slow) 0.0
set insertion_limit 590.0
set skew_limit 100.0
set latency_window 20.0
set clock_pin_transition 60.0

set modes {func shift capture}
set corners {slow fast}
set shards {}
for {set index 0} {$index < 8} {incr index} { lappend shards u_shard_$index }

set failures 0
set estimate 0
set lines {}
proc say {line} { lappend ::lines $line }
proc verdict {ok} {
  if {$ok} { return pass }
  incr ::failures
  return FAIL
}
proc number {value} { string is double -strict $value }

# Each session file holds "key value" lines.
foreach mode $modes {
  foreach corner $corners {
    set file $output/${mode}_$corner.txt
    if {![file exists $file]} {
      set figures($mode,$corner) {}
      continue
    }
    set handle [open $file]
    set figures($mode,$corner) {}
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(\S+) (\S+)$} $line -> key value]} { dict set figures($mode,$corner) $key $value }
    }
    close $handle
    if {[dict exists $figures($mode,$corner) estimate] && [dict get $figures($mode,$corner) estimate]} { set estimate 1 }
  }
}
proc figure {mode corner key} {
  set found $::figures($mode,$corner)
  if {[dict exists $found $key]} { return [dict get $found $key] }
  return none
}

# setup and hold over the whole block
say "Setup and hold, worst and total negative slack (ps)"
say [format "%-8s %-6s %10s %12s %10s %12s  %s" mode corner setup_wns setup_tns hold_wns hold_tns result]
foreach mode $modes {
  foreach corner $corners {
    set values [lmap key {setup_wns setup_tns hold_wns hold_tns} {figure $mode $corner $key}]
    set ok [expr {[number [lindex $values 0]] && [number [lindex $values 2]]}]
    if {$ok} { set ok [expr {[lindex $values 0] >= 0 && [lindex $values 2] >= 0}] }
    say [format "%-8s %-6s %10s %12s %10s %12s  %s" $mode $corner {*}$values [verdict $ok]]
  }
}

# hold at the shard boundaries, the worst over the three modes
say ""
say "Hold across each shard boundary, worst over the modes (ps; at least $boundary_hold_margin(fast) at fast, $boundary_hold_margin(slow) at slow)"
say [format "%-10s %10s %10s %10s %10s  %s" shard in_fast out_fast in_slow out_slow result]
foreach shard $shards {
  set values {}
  set ok 1
  foreach corner {fast slow} {
    foreach direction {input output} {
      set worst ""
      foreach mode $modes {
        set slack [figure $mode $corner boundary_hold_${direction}_$shard]
        if {![number $slack]} {
          set worst none
          break
        }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst eq "none" || $worst < $boundary_hold_margin($corner)} { set ok 0 }
      lappend values $worst
    }
  }
  say [format "%-10s %10s %10s %10s %10s  %s" $shard {*}$values [verdict $ok]]
}

# clock insertion, skew and the published latency, functional mode
say ""
say "core_clk at its registers and SRAM clock pins, functional mode (ps)"
say [format "%-34s %10s %10s %10s  %s" figure slow fast limit result]
set row {}
foreach corner $corners { lappend row [figure func $corner insertion_max] }
set ok [expr {[number [lindex $row 0]] && [lindex $row 0] <= $insertion_limit}]
say [format "%-34s %10s %10s %10s  %s" "insertion, latest (late)" {*}$row "<= $insertion_limit" [verdict $ok]]
set row {}
foreach corner $corners { lappend row [figure func $corner insertion_min] }
say [format "%-34s %10s %10s %10s  %s" "insertion, earliest (early)" {*}$row "" ""]
set row {}
foreach corner $corners { lappend row [figure func $corner skew] }
set ok [expr {[number [lindex $row 0]] && [lindex $row 0] <= $skew_limit}]
say [format "%-34s %10s %10s %10s  %s" "skew over all sinks (late)" {*}$row "<= $skew_limit" [verdict $ok]]
set row {}
foreach corner $corners { lappend row [figure func $corner sinks_unclocked] }
set ok [expr {[lindex $row 0] eq "0" && [lindex $row 1] eq "0"}]
say [format "%-34s %10s %10s %10s  %s" "sinks without a core_clk arrival" {*}$row 0 [verdict $ok]]
set row {}
foreach corner $corners { lappend row [figure func $corner srams] }
set ok [expr {[lindex $row 0] eq "56" && [lindex $row 1] eq "56"}]
say [format "%-34s %10s %10s %10s  %s" "SRAM clock pins among the sinks" {*}$row 56 [verdict $ok]]
set published [figure func slow published_latency]
foreach shard $shards {
  set row {}
  foreach corner $corners { lappend row [figure func $corner latency_$shard] }
  set slow [lindex $row 0]
  set ok [expr {[number $slow] && [number $published] && abs($slow - $published) <= $latency_window}]
  say [format "%-34s %10s %10s %10s  %s" "$shard latency, published $published" {*}$row "+- $latency_window" [verdict $ok]]
}
foreach shard $shards {
  set row {}
  foreach corner $corners { lappend row [figure func $corner pin_transition_$shard] }
  set ok [expr {[number [lindex $row 0]] && [number [lindex $row 1]] && max([lindex $row 0], [lindex $row 1]) <= $clock_pin_transition}]
  say [format "%-34s %10s %10s %10s  %s" "$shard clock pin transition" {*}$row "<= $clock_pin_transition" [verdict $ok]]
}

# worst paths of each session, as the reports give them
say ""
say "Worst paths"
foreach mode $modes {
  foreach corner $corners {
    foreach check {setup hold} {
      set report $output/${mode}_${corner}_${check}_worst.rpt
      if {![file exists $report]} {
        say "$mode $corner $check: no report, FAIL"
        incr failures
        continue
      }
      set handle [open $report]
      set text [read $handle]
      close $handle
      set start [expr {[regexp -line {^Startpoint: (\S+)} $text -> found] ? $found : "none"}]
      set end [expr {[regexp -line {^Endpoint: (\S+)} $text -> found] ? $found : "none"}]
      set slack [expr {[regexp -line {^\s*(\S+)\s+slack} $text -> found] ? $found : "none"}]
      say "$mode $corner $check: $slack ps, $start -> $end"
    }
  }
}

if {$estimate} {
  say ""
  say "ESTIMATE: at least one session ran without parasitics (FLAT_NO_SPEF=1), so this is no flat timing result."
}
set excerpt [open $output/flat_timing.txt w]
foreach line $lines {
  puts $line
  puts $excerpt $line
}
close $excerpt

if {$failures || $estimate} {
  puts "flat_timing_summary: $failures rows failed[expr {$estimate ? ", and the figures are estimates" : ""}]; excerpt in $output/flat_timing.txt"
  exit 1
}
puts "flat_timing_summary: every row passed; excerpt in $output/flat_timing.txt"
