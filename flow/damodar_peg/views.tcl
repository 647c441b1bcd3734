# Slow-corner Liberty of the kit's cells and of the shard
source $::env(PROJECT_ROOT)/flow/common/platform.tcl
foreach lib [concat $liberty_files(slow) [list $::env(SHARD_LIB_SLOW)]] {
  read_liberty $lib
}
