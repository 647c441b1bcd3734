# Hand-off constraints of one level, mode and corner, with the port delays resolved on the routed layout
source $::env(PROJECT_ROOT)/flow/common/platform.tcl

set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typ TT fast FF} $corner]

# The sequential cells come from copies whose clock gates keep their clock arc in shift mode.
set libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder [expr {$group eq "SEQ" ? $::env(HANDOFF_SEQ_LIBERTY) : "$platform_dir/lib/NLDM"}]
    lappend libs {*}[lsearch -all -inline -not \
      [glob $folder/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_*.lib*] *_250407.lib*]
  }
}
set level $::env(HANDOFF_LEVEL)
if {$level eq "damodar_peg"} {
  lappend libs $::env(HANDOFF_SHARD_LIB)
}
foreach lib [concat $libs $macro_liberty_files] {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)

# The working constraints, read as sign-off reads them: parasitics first, the test pins held
# by functional mode, and the reference registers chosen by the sign-off file.
set spef $::env(HANDOFF_SPEF)
read_spef $spef
unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
set working $::env(PROJECT_ROOT)/constraints/${level}_$mode.sdc
read_sdc $working
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# Clock arrival at each reference pin, rising, in ps. OpenSTA moves a port's external clock to
# this arrival, late for -max delays and early for -min, so the arrival adds to an input delay
# and comes off an output delay.
set arrivals {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.+)$} $key -> clock label
  if {[dict exists $arrivals $clock]} {
    puts "sdc: FAIL: $clock has more than one reference pin"
    exit 1
  }
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set found {}
  foreach side {max min} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> source_clock] && $source_clock eq $clock} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {![llength $times]} {
      puts "sdc: FAIL: no $side arrival of $clock at $label"
      exit 1
    }
    dict set found $side [tcl::mathfunc::$side {*}$times]
  }
  dict set found pin $label
  dict set arrivals $clock $found
  puts [format "sdc: %s at %s, late %.3f ps, early %.3f ps" $clock $label [dict get $found max] [dict get $found min]]
}

# Text of the working file, with the sourced file, the arrival calls and the flow's branch resolved
set handle [open $working]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set run $::env(HANDOFF_RUN)
set output {}
set references {}
set branch 0
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} continue

  if {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> variable clock]} {
    if {![dict exists $arrivals $clock]} {
      puts "sdc: FAIL: at_mean_arrival $clock chose no reference pin"
      exit 1
    }
    dict set references $variable $clock
    set found [dict get $arrivals $clock]
    lappend output \
      "# The outside runs on $clock as it arrives at one register clock pin, the one nearest the mean" \
      "# arrival on this layout. Each input delay below is its budget plus that arrival, and each output" \
      "# delay its budget minus it, taking the late arrival for -max and the early one for -min. The" \
      "# delays hold only with the clock propagated." \
      "# reference pin of $clock: [dict get $found pin]" \
      [format "# clock arrival at %s: late %.3f ps, early %.3f ps" $kit_corner [dict get $found max] [dict get $found min]] \
      "# layout run: $run" \
      "set_propagated_clock \[all_clocks\]"
    continue
  }

  if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line \
      -> indent command variable side budget objects]} {
    if {![dict exists $references $variable] || ![string is double -strict $budget]} {
      puts "sdc: FAIL: can't resolve '$line'"
      exit 1
    }
    set clock [dict get $references $variable]
    set arrival [dict get $arrivals $clock $side]
    set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
    lappend output [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $delay $objects]
    continue
  }

  # Sign-off runs without FLOW_TEST_PINS_FREE, so the branch is always taken there.
  if {[regexp {^if \{!\[info exists ::env\(FLOW_TEST_PINS_FREE\)\]\} \{$} $line]} {
    set branch 1
    continue
  }
  if {$branch && $line eq "\}"} {
    set branch 0
    continue
  }
  if {$branch} {
    regsub {^  } $line {} line
  }
  lappend output $line
}

set text [join $output \n]
foreach pattern {{(^|[;\[\{])\s*source\s} at_mean_arrival mean_clock_arrival -reference_pin ::env {\{\*\}\$}} {
  if {[regexp -line -- $pattern $text]} {
    puts "sdc: FAIL: '$pattern' is left in the hand-off constraints of $working"
    exit 1
  }
}

set note "# Hand-off constraints at $kit_corner, written by flow/handoff/sdc.tcl from constraints/[file tail $working]"
set handle [open $::env(HANDOFF_OUTPUT) w]
puts -nonewline $handle [join [linsert $output 1 $note] \n]\n
close $handle
puts "sdc: wrote $::env(HANDOFF_OUTPUT)"
