# Shard outline, frozen, and the utilization that the scan netlist gives inside it
source $::env(PROJECT_ROOT)/flow/common/open.tcl

set row_height 0.27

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
set sram_height [expr {[[lindex $macros 0] getHeight] / double($dbu)}]

# Frozen outline. The specification derives it from the SRAM row and 53% utilization of the
# netlist at RTL freeze. It stays fixed, so that a new netlist moves neither the shard nor the top.
set core_width 181.062
set core_height 149.040

# utilization that this netlist gives inside the frozen core. Every row segment ends in two end
# caps, so each row through the SRAMs has eight segments, and rows below them take a tap every
# 50 um, staggered between rows.
set tap_area [expr {0.108 * $row_height}]
set sram_rows [expr {ceil(($sram_height + 1.0) / $row_height)}]
set rows [expr {floor($core_height / $row_height)}]
set taps [expr {2 * $rows + 2 * [llength $macros] * $sram_rows + ($rows - $sram_rows) * $core_width / 50.0}]
set core_area [expr {$core_width * $core_height}]
set netlist_utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, about %d taps" $cell_area $macro_area [expr {int($taps)}]]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% utilization" $core_width $core_height \
  [expr {100.0 * $netlist_utilization}]]

# A margin of four rows leaves room for the pins and the ends of the straps.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# kept for the floorplan check
odb::dbDoubleProperty_create $block netlist_utilization $netlist_utilization

write_db $::env(STAGE_OUTPUT)
