# Threshold-voltage swap on the routed top, for hold in every mode and removal in the test modes.
#
# The functional constraints declare rst_n false for hold, and every earlier stage times the
# functional mode only, so no stage before this one sees the removal check of rst_n at the reset
# synchronizer, which shift and capture time like any input (run top-06: -0.6 ps at SS). This stage
# times each test mode on the extracted routes and gives cells on its short paths the slower
# threshold voltage of the same footprint (SL to L, L to R). The kit's three variants of a cell
# differ only in their implant layers, so no pin or wire moves and the routes stay as they are.
# A cell is swapped only where its setup slack, in the mode and in func, is large; a last session
# per mode, the functional one too, then reads setup and hold, and the stage fails if any is short.
#
# The functional session first gives a clock gate the faster variant of its footprint when its
# registers come more than gate_late after the mean of the top's registers. The top's gates are
# RVT in an SLVT tree. In run top-13 the gate of spine_0's data register clocked its registers
# 558 to 568 ps after the pin, against about 500 ps for the mean, and so set the top's skew.
#
# The functional session also mends setup that detailed routing left short, the other way round:
# cells on such a path get the faster variant of their footprint (R to L, L to SL), and only
# where the hold slack through them is large. In run top-13 the order port's path into
# config_decode ran through two hold buffers that routing had left with 107 ps of hold to spare.
#
# The driver runs the modes in sessions of their own (one set of constraints per session), each
# reading the database that the previous one wrote; a trial session with the test modes as scenes
# beside func did not finish one report_checks in 20 minutes. The functional mode is repaired first,
# since detailed routing moves its hold as well. SWAP_REPAIR_MODES, when set, replaces
# the list of modes that are repaired (empty: checks only, for the stage's bad case).

source $::env(PROJECT_ROOT)/flow/common/platform.tcl

# hold margin at SS and at FF, ps; the top's sign-off also reads TT, which lies between the two
set hold_margin 8.0
# a cell is swapped only where the setup slack through it, in the mode and in func, exceeds this, ps
set setup_floor 60.0
# the stage fails below these slacks in any mode after the swaps, ps: hold at 3 ps, since this
# stage's extraction and the sign-off's read the reset's removal up to 2.2 ps apart (run top-06)
set check_hold 3.0
set check_setup 0.0
# functional setup paths under this slack at SS are sped up, through cells whose hold slack at SS
# and FF exceeds the floor, ps
set setup_margin 10.0
set hold_floor 60.0
# a clock gate whose registers come this much later than the mean of the top's registers, ps
set gate_late 40.0
set test_modes {shift capture}
set repair_modes [expr {[info exists ::env(SWAP_REPAIR_MODES)] ? $::env(SWAP_REPAIR_MODES) : [concat func $test_modes]}]

proc load_mode {database mode spef} {
  global liberty_files
  read_db $database
  define_corners slow fast
  suppress_message STA 1111
  suppress_message STA 1140
  foreach corner {slow fast} {
    set view [expr {$corner eq "slow" ? $::env(SHARD_LIB_SLOW) : $::env(SHARD_LIB_FAST)}]
    foreach lib [concat $liberty_files($corner) [list $view]] {
      read_liberty -corner $corner $lib
    }
  }
  # the routes before the constraints, whose port budgets count from the clock's mean arrival
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/damodar_peg_${mode}.sdc
  set_propagated_clock [all_clocks]
}

proc worst {corner kind} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} { error "swap: no $kind path at $corner" }
  # one path per group, so the worst of the groups
  set slacks [lmap path_end $paths {sta::time_sta_ui [$path_end slack]}]
  return [tcl::mathfunc::min {*}$slacks]
}

proc figures {mode} {
  format "%s: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" $mode \
    [worst slow max] [worst slow min] [worst fast min]
}

# the same footprint with a slower threshold voltage, or "" at RVT
proc slower {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base vt]} {
    return [expr {$vt eq "SL" ? "${base}L" : "${base}R"}]
  }
  return ""
}

# the same footprint with a faster threshold voltage, or "" at SLVT
proc faster {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]} {
    return [expr {$vt eq "R" ? "${base}L" : "${base}SL"}]
  }
  return ""
}

# Combinational cells, and the scan flops, whose slower variant lengthens clock to output. A flop's
# setup counts at its data inputs as well, which the slower variant also slows. In top-08 the
# worst func hold at FF, 1.6 ps after routing, ran from a return-link flop through one RVT inverter
# into the egress arbiter, so only the launching flop could be slowed.
proc swappable {inst} {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    return [expr {![regexp {DFF|SDF|ICG|DHL|DLL|ASYNC} [$master getName]]}]
  }
  return [string match SDFH* [$master getName]]
}

# the clock gate above a register, through the tree's buffers, or "" for a free register
proc clock_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 16 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} { return $cell }
    set iterm [$cell findITerm A]
  }
  return ""
}

proc timed_pin {iterm} {
  if {[$iterm isOutputSignal]} { return 1 }
  return [expr {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {D SI}}]
}

# the worst setup (max) or hold (min) slack at the cell's timed pins in this session, or "" where
# none is timed
proc cell_slack {inst {kind max}} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![timed_pin $iterm]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

proc cell_setup {inst} {
  return [cell_slack $inst max]
}

set sta_recovery_removal_checks_enabled 1

if {[info exists ::env(SWAP_MODE)]} {
  # one mode in a session of its own
  set mode $::env(SWAP_MODE)
  load_mode $::env(SWAP_INPUT) $mode $::env(SWAP_SPEF)
  set db [ord::get_db]
  set block [ord::get_db_block]
  puts "swap: before, [figures $mode]"
  if {$mode eq "func" && ![file exists $::env(SWAP_SLACKS)]} {
    # the functional setup slack at each cell that could be swapped, for the test modes' sessions
    set handle [open $::env(SWAP_SLACKS) w]
    foreach inst [$block getInsts] {
      set target [slower [[$inst getMaster] getName]]
      if {$target eq "" || ![swappable $inst]} continue
      set worst ""
      foreach iterm [$inst getITerms] {
        if {![timed_pin $iterm]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} { error "swap: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      if {$worst ne ""} { puts $handle "[list [$inst getName]] $worst" }
    }
    close $handle
  }
  if {1} {
    set handle [open $::env(SWAP_SLACKS)]
    while {[gets $handle line] >= 0} {
      set func_setup([lindex $line 0]) [lindex $line 1]
    }
    close $handle
  }
  # each round moves a gate one step, R to L or L to SL
  for {set round 1} {$::env(SWAP_REPAIR) && $mode eq "func" && $round <= 2} {incr round} {
    set arrivals {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
      set pin [sta::find_pin "[$inst getName]/CLK"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} { lappend arrivals [list $inst $arrival] }
    }
    if {[llength $arrivals] == 0} { error "swap: no register clock arrival in func" }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
    set late_gates {}
    foreach item $arrivals {
      lassign $item inst arrival
      if {$arrival <= $mean + $gate_late} continue
      set gate [clock_gate_of $inst]
      if {$gate eq ""} continue
      set name [$gate getName]
      if {![dict exists $late_gates $name] || $arrival > [dict get $late_gates $name]} {
        dict set late_gates $name $arrival
      }
    }
    set moved 0
    foreach name [dict keys $late_gates] {
      set gate [$block findInst $name]
      set old [[$gate getMaster] getName]
      set target [faster $old]
      if {$target eq "" || [$db findMaster $target] eq "NULL"} {
        puts [format "swap: round %d, late clock gate %s (%s) has no faster variant" $round $name $old]
        continue
      }
      replace_cell $name $target
      puts [format "swap: round %d, clock gate %s %s -> %s (latest register %.1f ps, mean of the top's registers %.1f ps)" \
        $round $name $old $target [dict get $late_gates $name] $mean]
      incr moved
    }
    if {$moved == 0} break
  }
  if {$::env(SWAP_REPAIR)} {
    set swapped 0
    for {set pass 1} {$pass <= 12} {incr pass} {
      # names only, taken at once: the next search or swap frees the path objects
      set found {}
      foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 \
            -endpoint_path_count 1 -slack_max $hold_margin] {
          set drivers {}
          foreach pin [[$path_end path] pins] {
            if {[$pin is_driver] && ![$pin is_top_level_port] && ![sta::is_clock $pin]} {
              lappend drivers [get_full_name $pin]
            }
          }
          lappend found [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $drivers]
        }
      }
      if {[llength $found] == 0} break
      set changed 0
      set touched {}
      foreach item $found {
        lassign $item endpoint slack drivers
        # one swap per path and pass, and none on a path that shares a cell swapped in this pass
        set skip 0
        set best ""
        set best_setup $setup_floor
        foreach pin_name $drivers {
          set pin [sta::find_pin $pin_name]
          set db_inst [sta::sta_to_db_inst [$pin instance]]
          if {$db_inst eq "NULL"} continue
          if {[dict exists $touched [$db_inst getName]]} { set skip 1; break }
          if {[$db_inst isDoNotTouch]} continue
          set master [[$db_inst getMaster] getName]
          if {![swappable $db_inst]} continue
          set target [slower $master]
          if {$target eq "" || [$db findMaster $target] eq "NULL"} continue
          set setup [cell_setup $db_inst]
          if {$setup eq ""} continue
          # and the functional mode's setup slack through the same cell, from the first session
          set name [$db_inst getName]
          if {![info exists func_setup($name)]} continue
          set setup [expr {min($setup, $func_setup($name))}]
          if {$setup > $best_setup} {
            set best $db_inst
            set best_setup $setup
          }
        }
        if {$skip} continue
        if {$best eq ""} {
          puts [format "swap: pass %d, no cell to swap on %s (%.1f ps)" $pass $endpoint $slack]
          continue
        }
        set old [[$best getMaster] getName]
        replace_cell [$best getName] [slower $old]
        puts [format "swap: pass %d, %s %s -> %s (endpoint %s, hold %.1f ps, setup through it %.1f ps)" $pass \
          [$best getName] $old [slower $old] $endpoint $slack $best_setup]
        dict set touched [$best getName] 1
        incr swapped
        incr changed
      }
      if {$changed == 0} break
    }
    puts "swap: $swapped cells swapped in $mode"
  }
  if {$::env(SWAP_REPAIR) && $mode eq "func"} {
    set sped 0
    for {set pass 1} {$pass <= 12} {incr pass} {
      set found {}
      foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
          -endpoint_path_count 1 -slack_max $setup_margin] {
        set drivers {}
        foreach pin [[$path_end path] pins] {
          if {[$pin is_driver] && ![$pin is_top_level_port] && ![sta::is_clock $pin]} {
            lappend drivers [get_full_name $pin]
          }
        }
        lappend found [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $drivers]
      }
      if {[llength $found] == 0} break
      set changed 0
      set touched {}
      foreach item $found {
        lassign $item endpoint slack drivers
        set skip 0
        set best ""
        set best_hold $hold_floor
        foreach pin_name $drivers {
          set pin [sta::find_pin $pin_name]
          set db_inst [sta::sta_to_db_inst [$pin instance]]
          if {$db_inst eq "NULL"} continue
          if {[dict exists $touched [$db_inst getName]]} { set skip 1; break }
          if {[$db_inst isDoNotTouch] || ![swappable $db_inst]} continue
          set target [faster [[$db_inst getMaster] getName]]
          if {$target eq "" || [$db findMaster $target] eq "NULL"} continue
          set hold [cell_slack $db_inst min]
          if {$hold ne "" && $hold > $best_hold} {
            set best $db_inst
            set best_hold $hold
          }
        }
        if {$skip} continue
        if {$best eq ""} {
          puts [format "swap: pass %d, no cell to speed up on %s (%.1f ps)" $pass $endpoint $slack]
          continue
        }
        set old [[$best getMaster] getName]
        replace_cell [$best getName] [faster $old]
        puts [format "swap: pass %d, %s %s -> %s (endpoint %s, setup %.1f ps, hold through it %.1f ps)" $pass \
          [$best getName] $old [faster $old] $endpoint $slack $best_hold]
        dict set touched [$best getName] 1
        incr sped
        incr changed
      }
      if {$changed == 0} break
    }
    puts "swap: $sped cells sped up in func"
  }
  puts "swap: after, [figures $mode]"
  write_db $::env(SWAP_OUTPUT)
  exit 0
}

# driver
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set spef $level_dir/5_4_swap.spef
exec env EXTRACT_DATABASE=$::env(STAGE_INPUT) EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads 1 $::env(TOP_FLOW)/extract.tcl >$reports/5_4_swap_extract.log 2>@1

proc session {mode input output repair {part ""}} {
  global spef reports slacks
  if {$part eq ""} { set part [expr {$repair ? "repair" : "check"}] }
  set log $reports/5_4_swap_${mode}_$part.log
  if {[catch {exec env SWAP_MODE=$mode SWAP_INPUT=$input SWAP_OUTPUT=$output SWAP_SPEF=$spef SWAP_SLACKS=$slacks \
      SWAP_REPAIR=$repair openroad -exit -no_init -threads [ord::thread_count] $::env(TOP_FLOW)/swap.tcl \
      >$log 2>@1} message]} {
    error "swap: the $mode session failed ($message), log $log"
  }
  set handle [open $log]
  set lines [regexp -all -inline -line {^swap: .*$} [read $handle]]
  close $handle
  # paths that no swap could lengthen, counted here and listed in the session's log
  set stuck [llength [lsearch -all $lines {*no cell to *}]]
  set lines [lsearch -all -inline -not $lines {*no cell to *}]
  if {$stuck > 0} {
    set lines [linsert $lines end-1 "swap: $stuck short paths found with no cell to swap or speed up (listed in $log)"]
  }
  if {[llength $lines] < 2} { error "swap: the $mode session wrote no figures, log $log" }
  return $lines
}

set summary [list "Threshold-voltage swap on the routed top (hold margin $hold_margin ps at SS and FF in\
  [join $repair_modes {, }]; setup through a swapped cell above $setup_floor ps; func setup under\
  $setup_margin ps sped up through cells with hold above $hold_floor ps; clock gates whose registers\
  come $gate_late ps after the mean sped up)"]
set current $::env(STAGE_INPUT)
set slacks $level_dir/5_4_swap_func_setup.txt
file delete $slacks
lappend summary [lindex [session func $current $level_dir/5_4_swap_check.odb 0 slacks] end]
foreach mode $repair_modes {
  set output $level_dir/5_4_swap_$mode.odb
  lappend summary {*}[session $mode $current $output 1]
  set current $output
}
set failed 0
foreach mode [concat func $test_modes] {
  set lines [session $mode $current $level_dir/5_4_swap_check.odb 0]
  set last [lindex $lines end]
  lappend summary $last
  if {![regexp {setup (\S+) ps at SS, hold (\S+) ps at SS, (\S+) ps at FF} $last -> setup hold_slow hold_fast]} {
    error "swap: cannot read the figures of $mode: $last"
  }
  if {$setup < $check_setup || $hold_slow < $check_hold || $hold_fast < $check_hold} {
    lappend summary "swap: $mode is under setup $check_setup ps or hold $check_hold ps after the swaps"
    set failed 1
  }
}
file delete $level_dir/5_4_swap_check.odb
set handle [open $reports/5_4_swap.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
if {$failed} { error "swap: a mode is under its slack after the swaps, see $reports/5_4_swap.txt" }
file copy -force $current $::env(STAGE_OUTPUT)
