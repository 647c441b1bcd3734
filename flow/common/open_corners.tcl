# Views at both corners, the stage's input database and the flow constraints with the built tree
source $::env(PROJECT_ROOT)/flow/common/platform.tcl

# The kit carries a second, later FF view of the RVT simple cells: the platform's own list,
# which is also what sign-off reads, takes the 211120 one.
set liberty_files(fast) [lsearch -all -inline -not $liberty_files(fast) *_250407.lib*]

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $liberty_files($corner) $macro_liberty_files] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_INPUT)

set ::env(FLOW_TEST_PINS_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
