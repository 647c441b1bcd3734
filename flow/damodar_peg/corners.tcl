# Both corners after the clock tree: SS for setup and FF for hold, each with its shard view
source $::env(PROJECT_ROOT)/flow/common/platform.tcl
define_corners slow fast

# The kit's FF and SS views differ in a few timing groups, and each corner reads the shard's own
# library under one name.
suppress_message STA 1111
suppress_message STA 1140
set shard_view(slow) $::env(SHARD_LIB_SLOW)
set shard_view(fast) $::env(SHARD_LIB_FAST)

# Until the shard writes its fast view, the slow one stands in at FF, and hold across the shard
# boundary is then an estimate.
if {![file exists $shard_view(fast)]} {
  puts "views: no fast shard view at $shard_view(fast); the slow view stands in at FF"
  set shard_view(fast) $shard_view(slow)
}
foreach corner {slow fast} {
  foreach lib [concat $liberty_files($corner) [list $shard_view($corner)]] {
    read_liberty -corner $corner $lib
  }
}

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/damodar_peg_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
