# Shards in four rows of mirrored pairs beside the spine

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/geometry.tcl

# Placement snaps each origin to the routing tracks, so a mirrored shard's pins stay on track.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "peg_shard"} continue
  if {![regexp {u_shard_(\d+)$} [$inst getName] -> shard]} {
    error "shard instance [$inst getName] has no index"
  }
  lassign [shard_origin $shard] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

write_db $::env(STAGE_OUTPUT)
