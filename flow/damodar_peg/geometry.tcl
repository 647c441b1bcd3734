# Floorplan sizes of the top, derived from the shard outline

set shard_master [[ord::get_db] findMaster peg_shard]
set shard_width [ord::dbu_to_microns [$shard_master getWidth]]
set shard_height [ord::dbu_to_microns [$shard_master getHeight]]

set channel 10.0
set spine_width 60.0
set south_band 40.0
set edge_margin 5.0
set site_width 0.054
set row_height 0.27

# Rows keep two rows and twenty sites off the die edge, so the outer rails stay inside it.
set core_margin_x 1.08
set core_margin_y 0.54

# die
set die_width [expr {ceil((2 * ($edge_margin + $shard_width + $channel) + $spine_width) / $site_width) * $site_width}]
set die_height [expr {ceil(($south_band + 4 * $shard_height + 3 * $channel + $edge_margin) / $row_height) * $row_height}]

# spine between the two shard columns, from the south band to the north edge
set spine_west [expr {$edge_margin + $shard_width + $channel}]
set spine_east [expr {$spine_west + $spine_width}]

# shard s: row s/2 from the south, column s%2 (west R0, east MY)
proc shard_origin {shard} {
  global edge_margin shard_width shard_height channel spine_east south_band
  set row [expr {$shard / 2}]
  set y [expr {$south_band + $row * ($shard_height + $channel)}]
  if {$shard % 2 == 0} {
    return [list $edge_margin $y R0]
  }
  return [list [expr {$spine_east + $channel}] $y MY]
}

# PLL keep-out on the south edge, 10 um east of the spine
set keepout_west [expr {$spine_east + 10.0}]
set keepout_east [expr {$keepout_west + 40.0}]
set keepout_north 30.0

# The PLL output reaches core_clk through a strip 2 um tall along the south edge, from the pin,
# 2 um west of the keep-out, to the keep-out's west side.
set clock_pin_x [expr {$keepout_west - 2.0}]
set strip_north 2.0
