# Hand-off constraints of one level, mode and corner, read in plain OpenSTA and held to sign-off's budgets
set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set name [file tail $sdc_file]
set failures {}

proc fail {message} {
  global failures
  if {$message ni $failures} {
    lappend failures $message
    puts "handoff_sdc_check: FAIL: $message"
  }
}

proc sample {names} {
  set more [expr {[llength $names] > 5 ? " and [expr {[llength $names] - 5}] more" : ""}]
  return [join [lrange $names 0 4] { }]$more
}

proc finish {summary} {
  global name failures
  puts "$name: $summary, [expr {[llength $failures] ? "FAIL" : "PASS"}]"
  exit [expr {[llength $failures] > 0}]
}

# inputs
set kit_corner [dict get {slow SS typ TT fast FF} $corner]
set handoff $::env(CHECK_HANDOFF)
set netlist $handoff/$level/$level.v
set spef $handoff/$level/${level}_$corner.spef
set effective_file $::env(CHECK_SIGNOFF)/$level/timing/$mode/$kit_corner/effective.sdc

# The sequential cells come from copies whose clock gates keep their clock arc in shift mode,
# as in sign-off, since OpenSTA leaves the gated flops unclocked there with the kit's own.
set platform_dir $::env(PLATFORM_DIR)
set libs {}
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set folder [expr {$group eq "SEQ" ? $::env(CHECK_SEQ_LIBERTY) : "$platform_dir/lib/NLDM"}]
    lappend libs {*}[lsearch -all -inline -not \
      [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_*.lib*] *_250407.lib*]
  }
}
if {[llength $libs] != 15} {
  fail "found [llength $libs] of the kit's 15 $kit_corner cell libraries"
}
lappend libs $platform_dir/lib/NLDM/fakeram_256x128.lib
if {$level eq "damodar_peg"} {
  lappend libs $handoff/peg_shard/peg_shard_$corner.lib
}
foreach file [concat [list $sdc_file $effective_file $netlist $spef] $libs] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
if {[llength $failures]} {
  finish "not read"
}

# The text must stand alone in any timer.
set handle [open $sdc_file]
set text [read $handle]
close $handle
set number 0
foreach line [split $text \n] {
  incr number
  if {![regexp {^\s*#} $line] && [regexp {(^|[;\[\{])\s*source\M} $line]} {
    fail "$name line $number sources a file"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival} $line]} {
    fail "$name line $number calls the sign-off tool's clock arrival"
  }
  if {[regexp -- {-reference_pin} $line]} {
    fail "$name line $number uses -reference_pin"
  }
}
if {![regexp -line {^# reference pin of (\S+): (\S+)$} $text -> reference_clock reference_name]} {
  fail "$name names no reference pin"
}
if {![regexp -line {^# layout run: (\S+)$} $text -> run]} {
  fail "$name names no layout run"
}
if {[llength $failures]} {
  finish "not read"
}

# Everything from the netlist to the constraints is read under a log, since OpenSTA only warns
# about objects that match nothing.
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
set work $::env(CHECK_WORK)
file mkdir $work
set stem [file rootname $name]
log_begin $work/$stem.read.log
read_verilog $netlist
link_design $level
read_spef $spef
set read_error [catch {read_sdc $sdc_file} message]
log_end
if {$read_error} {
  fail "read_sdc stopped: $message"
}
set handle [open $work/$stem.read.log]
foreach line [split [read $handle] \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "reading gave '$line'"
  }
}
close $handle
if {[llength $failures]} {
  finish "not timed"
}

sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
report_worst_slack -max
report_worst_slack -min

# Rising clock arrival at the reference pin, late and early, in ps
set reference [get_pins -quiet $reference_name]
if {[llength $reference] != 1} {
  fail "reference pin $reference_name is not in the netlist"
  finish "not timed"
}
set vertex [lindex [$reference vertices] 0]
set arrivals {}
foreach side {max min} {
  set times {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock] && $clock eq $reference_clock} {
      lappend times [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {![llength $times]} {
    fail "no propagated $side arrival of $reference_clock at $reference_name"
    finish "not timed"
  }
  dict set arrivals $side [tcl::mathfunc::$side {*}$times]
}

# Port delays as OpenSTA writes them: {direction port side edge} -> {clock ns reference}
proc port_delays {file} {
  set delays {}
  set handle [open $file]
  foreach line [split [string map [list "\\\n" ""] [read $handle]] \n] {
    if {![regexp {^set_(input|output)_delay\M} $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\]((?: -(?:rise|fall|min|max))*) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
        $line -> direction value clock flags reference port]} {
      fail "can't read '$line' in $file"
      continue
    }
    set sides [lsearch -all -inline -regexp $flags {^-(min|max)$}]
    set edges [lsearch -all -inline -regexp $flags {^-(rise|fall)$}]
    foreach side [expr {[llength $sides] ? $sides : {-min -max}}] {
      foreach edge [expr {[llength $edges] ? $edges : {-rise -fall}}] {
        dict set delays [list $direction $port [string range $side 1 end] [string range $edge 1 end]] \
          [list $clock $value $reference]
      }
    }
  }
  close $handle
  return $delays
}

set_cmd_units -time ns
write_sdc -no_timestamp -digits 6 $work/$stem.written.sdc
set handoff_delays [port_delays $work/$stem.written.sdc]
set signoff_delays [port_delays $effective_file]

# Every port as in sign-off, and every budget within half a picosecond of sign-off's
set worst 0.0
set checked {}
dict for {key delay} $signoff_delays {
  lassign $key direction port side edge
  lassign $delay clock budget signoff_reference
  if {$signoff_reference ne $reference_name} {
    fail "sign-off counted the ports from $signoff_reference, not from $reference_name"
  }
  if {![dict exists $handoff_delays $key]} {
    fail "$port has no -$side $direction delay, which sign-off has"
    continue
  }
  lassign [dict get $handoff_delays $key] handoff_clock value
  if {$handoff_clock ne $clock} {
    fail "$port has its $direction delay on $handoff_clock, sign-off on $clock"
  }
  set arrival [dict get $arrivals $side]
  set resolved [expr {$direction eq "input" ? 1000 * $value - $arrival : 1000 * $value + $arrival}]
  set difference [expr {abs($resolved - 1000 * $budget)}]
  set worst [expr {max($worst, $difference)}]
  if {$difference > 0.5} {
    fail [format "%s -%s %s budget is %.3f ps, sign-off's %.3f ps (off by %.3f ps)" \
      $port $side $direction $resolved [expr {1000 * $budget}] $difference]
  }
  dict set checked $port 1
}
dict for {key delay} $handoff_delays {
  if {![dict exists $signoff_delays $key]} {
    fail "[lindex $key 1] has a -[lindex $key 2] [lindex $key 0] delay that sign-off has not"
  }
}

# Every output has an output delay. An input may go without one only where sign-off's has none
# and it is a clock source, reaches nothing but the clock network (the scan clock in functional
# mode), is held constant, or starts a path exception.
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  foreach side {min max} {
    if {![dict exists $handoff_delays [list output $port_name $side rise]]} {
      fail "output $port_name has no -$side output delay"
    }
  }
}
set exceptions {}
set handle [open $work/$stem.written.sdc]
foreach line [split [string map [list "\\\n" ""] [read $handle]] \n] {
  if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\M.*-from \[get_ports \{([^\}]+)\}\]} $line -> command port]} {
    lappend exceptions $port
  }
}
close $handle
set untimed {}
foreach port [all_inputs] {
  set port_name [get_full_name $port]
  set pin [sta::get_port_pin_error port $port]
  if {[dict exists $handoff_delays [list input $port_name max rise]] && [dict exists $handoff_delays [list input $port_name min rise]]} continue
  if {[sta::is_clock_src $pin]} continue
  if {[dict exists $signoff_delays [list input $port_name max rise]]} continue
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    dict set untimed $port_name constant
    continue
  }
  if {$port_name in $exceptions} {
    dict set untimed $port_name exception
    continue
  }
  set waiting [$pin vertices]
  set seen {}
  set data 0
  while {[llength $waiting] && !$data} {
    set waiting [lassign $waiting vertex]
    if {[dict exists $seen $vertex]} continue
    dict set seen $vertex 1
    if {[$vertex pin] ne $pin && [sta::is_clock [$vertex pin]]} continue
    set next {}
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        lappend next [$edge to]
      }
    }
    $edges finish
    set data [expr {![llength $next]}]
    lappend waiting {*}$next
  }
  if {!$data} {
    dict set untimed $port_name "clock network"
    continue
  }
  fail "input $port_name has no input delay, and is neither a clock nor a constant nor the start of an exception"
}

# OpenSTA's own setup check, read from its result list
set problems [sta::check_timing_cmd 1 1 0 0 1 0 0]
foreach problem $problems {
  set objects [lrange $problem 1 end]
  if {![regexp {^Warning: There (?:is|are) (\d+) (input ports? missing set_input_delay|output ports? missing set_output_delay|unconstrained endpoints?)\.$} \
      [lindex $problem 0] -> count kind] || $count != [llength $objects]} {
    fail "unreadable check_setup result '[lindex $problem 0]'"
    continue
  }
  switch -glob $kind {
    input* {
      foreach object $objects {
        if {![dict exists $untimed $object]} { fail "check_setup: input $object has no input delay" }
      }
    }
    output* { fail "check_setup: no output delay on [sample $objects]" }
    default { fail "check_setup: unconstrained endpoints [sample $objects]" }
  }
}

set summary [format "%d ports checked against sign-off at %s, worst budget difference %.3f ps, reference %s, run %s" \
  [dict size $checked] $kit_corner $worst $reference_name $run]
if {[dict size $untimed]} {
  append summary ", inputs without delay: [join [lmap {port reason} $untimed { string cat "$port ($reason)" }] {, }]"
}
finish $summary
