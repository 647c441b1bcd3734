# Views, the stage's input database and the flow constraints
source $::env(PROJECT_ROOT)/flow/common/platform.tcl

# Only the slow corner is loaded until the clock tree, since hold is repaired after it.
set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}
foreach lib [concat $liberty_files(slow) $macro_liberty_files] {
  read_liberty $lib
}
if {[file extension $input] ne ".odb"} {
  read_verilog $input
  link_design $::env(LEVEL)
}

# The flow times functional mode with the test controls free, so that repair also sees shift paths.
set ::env(FLOW_TEST_PINS_FREE) 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(LEVEL)_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
