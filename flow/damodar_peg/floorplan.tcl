# Die, rows and tracks of the top

source $::env(TOP_FLOW)/views.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(SHARD_LEF)
read_verilog $::env(STAGE_INPUT)
link_design damodar_peg
source $::env(TOP_FLOW)/geometry.tcl

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
    [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Top cells sit only in the spine and the south band, so every other row goes. Rows are made
# afresh on the 0.27 um grid with the orientation of initialize_floorplan (R0 on even rows).
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

proc add_rows {name west east south north} {
  global block site site_width row_height
  set west [expr {ceil($west / $site_width - 1e-6) * $site_width}]
  set east [expr {floor($east / $site_width + 1e-6) * $site_width}]
  set sites [expr {int(round(($east - $west) / $site_width))}]
  set first [expr {int(ceil($south / $row_height - 1e-6))}]
  set last [expr {int(floor($north / $row_height + 1e-6)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create $block ${name}_$index $site [ord::microns_to_dbu $west] \
      [ord::microns_to_dbu [expr {$index * $row_height}]] $orient HORIZONTAL $sites [$site getWidth]
  }
}

# south band, split by the keep-out below its north edge
set band_top [expr {floor($south_band / $row_height) * $row_height}]
set core_east [expr {$die_width - $core_margin_x}]
# Rows beside the PLL strip end 1 um west of the core_clk pin, so that no cell lies in the strip.
set strip_rows_north [expr {ceil($strip_north / $row_height - 1e-6) * $row_height}]
add_rows south_west_strip $core_margin_x [expr {$clock_pin_x - 1.0}] $core_margin_y $strip_rows_north
add_rows south_west $core_margin_x $keepout_west $strip_rows_north $keepout_north
add_rows south_east $keepout_east $core_east $core_margin_y $keepout_north
add_rows south $core_margin_x $core_east $keepout_north $band_top

# spine
add_rows spine $spine_west $spine_east $band_top [expr {$die_height - $core_margin_y}]

write_db $::env(STAGE_OUTPUT)
