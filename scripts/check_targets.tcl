# Area, threshold-voltage, utilization and SRAM power targets of a placed or routed level
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {TARGETS_DATABASE TARGETS_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_targets: FAIL: $name is not set"
    exit 1
  }
}
set database $::env(TARGETS_DATABASE)
set reports $::env(TARGETS_REPORTS)
if {![file exists $database]} {
  puts "check_targets: FAIL: no database $database"
  exit 1
}
file mkdir $reports
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# limits
set hold_area_limit 10.0
set slvt_limit 28.0
set utilization_target 53.0
set utilization_tolerance 0.5
set utilization_ceiling 58.0
set sram_power_limit 2.0

set rows {}
set failures 0
proc row {target figure limit verdict} {
  lappend ::rows [list $target $figure $limit $verdict]
  if {$verdict ne "pass"} { incr ::failures }
}

# Cell census. Fill, decap and taps are left out of the cell counts and areas, as in sign-off's
# cell area, and hardened blocks and SRAMs count as macros.
# Hold cells are the buffers that repair_timing -hold inserts, which it names hold<N> (the last
# part of the instance name after any '/'), and every delay cell (DLY*, and HB* on ASAP7) whatever
# its name, since a delay cell serves no other purpose in this design. The name alone is not
# enough, because a register of the RTL may begin with "hold".
set cells 0
set cell_area 0.0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
set srams {}
set shards {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq "fakeram_256x128"} { lappend srams $inst }
    if {$name eq "peg_shard"} { lappend shards $inst }
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$type in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} { incr slvt_cells }
  set leaf [lindex [split [$inst getName] /] end]
  set delay_cell [regexp {^(DLY|HB)} $name]
  if {$delay_cell || ([string match hold* $leaf] && [string match BUF* $name])} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "check_targets: %s in %s: %d cells of %.1f um2 (%d SLVT), %d hold cells of %.1f um2, taps %.1f um2, macros %.1f um2" \
  $level $database $cells $cell_area $slvt_cells $hold_cells $hold_area $tap_area $macro_area]

# Figures of this level, for the top's count of the whole block
set figures [open $reports/figures.txt w]
foreach key {level database cells cell_area slvt_cells hold_cells hold_area} {
  puts $figures "$key [set $key]"
}
close $figures

proc share {part whole} {
  if {$whole <= 0} { return "" }
  expr {100.0 * $part / $whole}
}
proc judge {target figure limit test} {
  if {$figure eq ""} {
    row $target "none" $limit "FAIL (cannot be computed)"
  } else {
    row $target [format "%.2f%%" $figure] $limit [expr {[expr $test] ? "pass" : "FAIL"}]
  }
}

# hold buffers and SLVT share of this level's own cells
set hold_share [share $hold_area $cell_area]
judge "hold cell area, $level" $hold_share "under ${hold_area_limit}%" {$figure < $::hold_area_limit}
set slvt_share [share $slvt_cells $cells]
judge "SLVT cells, $level" $slvt_share "at most ${slvt_limit}%" {$figure <= $::slvt_limit}

switch $level {
  peg_shard {
    # Utilization is standard cells, taps and macros over the core area, the measure that sized
    # the outline and the one that report_design_area prints. The outline is fixed at 53%, so the
    # figure may not fall below it, and the tree, hold and repair cells that the flow adds later
    # may lift it up to the floorplan check's ceiling for a placed shard.
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set utilization [share [expr {$cell_area + $tap_area + $macro_area}] $core_area]
    set low [expr {$utilization_target - $utilization_tolerance}]
    set high $utilization_ceiling
    judge "shard utilization" $utilization [format "%.1f%% to %.1f%%" $low $high] \
      {$figure >= $::low && $figure <= $::high}

    # SRAM power in functional mode at TT, the mode and corner of sign-off's power check. The
    # clock pin's energy is most of it, so placement parasitics serve as well as extracted ones.
    set platform_dir $::env(PLATFORM_DIR)
    foreach vt {L R SL} {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] {
          read_liberty $lib
        }
      }
    }
    read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_sdc $root/constraints/${level}_func.sdc
    source $platform_dir/setRC.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set report $reports/sram_power.txt
    if {[llength $srams]} {
      report_power -digits 5 -instances [lmap inst $srams {get_cells [$inst getName]}] > $report
    } else {
      close [open $report w]
    }

    # The report lists internal, switching, leakage and total power in watts, then the instance.
    set found {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} continue
      dict set found [lindex $fields 4] [expr {1000.0 * [lindex $fields 3]}]
    }
    close $handle
    set least ""
    set least_name ""
    foreach inst $srams {
      set name [$inst getName]
      if {![dict exists $found $name]} {
        puts "check_targets: no line for $name in $report"
        set least ""
        set least_name ""
        break
      }
      set power [dict get $found $name]
      puts [format "check_targets: SRAM %s %.3f mW" $name $power]
      if {$least eq "" || $power < $least} {
        set least $power
        set least_name $name
      }
    }
    if {![llength $srams]} { puts "check_targets: no fakeram_256x128 instance in $level" }
    if {$least eq ""} {
      row "SRAM power, least of [llength $srams]" "none" "at least $sram_power_limit mW" "FAIL (cannot be computed)"
    } else {
      puts "check_targets: least SRAM power in $least_name"
      row "SRAM power, least of [llength $srams]" [format "%.3f mW" $least] \
        "at least $sram_power_limit mW" [expr {$least >= $sram_power_limit ? "pass" : "FAIL"}]
    }
  }
  damodar_peg {
    # The whole block counts each shard copy with the shard's own figures. Its utilization and
    # SRAMs are judged at the shard.
    set figure_file ""
    if {[info exists ::env(TARGETS_SHARD_FIGURES)]} { set figure_file $::env(TARGETS_SHARD_FIGURES) }
    set copies [llength $shards]
    set whole_hold ""
    set whole_slvt ""
    if {$figure_file eq "" || ![file exists $figure_file]} {
      puts "check_targets: no shard figures (TARGETS_SHARD_FIGURES='$figure_file')"
    } elseif {$copies != 8} {
      puts "check_targets: the top holds $copies peg_shard instances, not 8"
    } else {
      set handle [open $figure_file]
      set shard [read $handle]
      close $handle
      if {[dict get $shard level] ne "peg_shard"} { error "$figure_file holds figures of [dict get $shard level]" }
      puts "check_targets: each shard copy counted as [dict get $shard database]"
      set whole_hold [share [expr {$hold_area + $copies * [dict get $shard hold_area]}] \
        [expr {$cell_area + $copies * [dict get $shard cell_area]}]]
      set whole_slvt [share [expr {$slvt_cells + $copies * [dict get $shard slvt_cells]}] \
        [expr {$cells + $copies * [dict get $shard cells]}]]
    }
    judge "hold cell area, top and $copies shards" $whole_hold "under ${hold_area_limit}%" {$figure < $::hold_area_limit}
    judge "SLVT cells, top and $copies shards" $whole_slvt "at most ${slvt_limit}%" {$figure <= $::slvt_limit}
  }
  default {
    row "level" $level "peg_shard or damodar_peg" "FAIL (unknown level)"
  }
}

# table
set table [open $reports/targets.txt w]
set line [format "%-44s %-14s %-22s %s" target figure limit result]
puts $line
puts $table $line
foreach item $rows {
  set line [format "%-44s %-14s %-22s %s" {*}$item]
  puts $line
  puts $table $line
}
close $table

if {$failures} {
  puts "check_targets: $failures of [llength $rows] targets missed or not computed on $database"
  exit 1
}
puts "check_targets: all [llength $rows] targets met on $database"
