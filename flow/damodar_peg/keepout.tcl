# PLL keep-out and the areas without top cells

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/geometry.tcl

# The PLL takes the keep-out on every layer that the top routes.
set keepout [list $keepout_west 0 $keepout_east $keepout_north]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout -layer $layer
}

# Channels and margins have no rows. Blockages over the two shard columns keep global placement
# from spreading cells there before legalization.
create_blockage -region [list 0 $south_band $spine_west $die_height]
create_blockage -region [list $spine_east $south_band $die_width $die_height]

write_db $::env(STAGE_OUTPUT)
