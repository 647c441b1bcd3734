# Shard outline from the scan netlist's area
source $::env(PROJECT_ROOT)/flow/common/open.tcl

set site_width 0.054
set row_height 0.27
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# areas by query
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram_width [expr {[[lindex $macros 0] getWidth] / double($dbu)}]
set sram_height [expr {[[lindex $macros 0] getHeight] / double($dbu)}]

# The SRAMs stand in one row along the north edge, each with its pin column to the west,
# and an east column of the same width holds the link registers. That row sets the width.
set pin_column 8.0
set core_width [snap_up [expr {[llength $macros] * ($sram_width + $pin_column) + $pin_column}] $site_width]

# Standard cells, taps and macros fill 53% of the core. Every row segment ends in two end
# caps, so each row through the SRAMs has eight segments, and rows below them take a tap
# every 50 um, staggered between rows. The tap count follows the height, so it is iterated.
set utilization 0.53
set tap_area [expr {0.108 * $row_height}]
set sram_rows [expr {ceil(($sram_height + 1.0) / $row_height)}]
set core_height [expr {$sram_height + 20.0}]
for {set pass 0} {$pass < 4} {incr pass} {
  set rows [expr {floor($core_height / $row_height)}]
  set taps [expr {2 * $rows + 2 * [llength $macros] * $sram_rows + ($rows - $sram_rows) * $core_width / 50.0}]
  set core_height [snap_up [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization / $core_width}] $row_height]
}
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, about %d taps" $cell_area $macro_area [expr {int($taps)}]]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% utilization" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / $core_area}]]

# A margin of four rows leaves room for the pins and the ends of the straps.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# The area that sized the outline, kept for the floorplan check
odb::dbDoubleProperty_create $block sized_utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_area}]

write_db $::env(STAGE_OUTPUT)
