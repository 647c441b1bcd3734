# Global and detailed placement, timed at the slow corner

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/views.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/damodar_peg_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Until the tree is built, each shard's clock pin is taken its published latency ahead of the
# top's registers, where the clock plan puts it, so that boundary paths read as they will.
set_clock_latency [expr {-$::env(SHARD_LATENCY)}] [get_pins u_shard_*/core_clk]

# Synthesis ties one constant to the whole die. Each load gets a tie cell of its own, before the
# buffers between ties and ports go.
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Synthesis buffers go, so that placement and repair choose their own.
remove_buffers

# scan_en reaches every scan flop, over 10,000 pins, and repair inside timing-driven placement
# estimates that wire again after every change to one of its flops, which does not finish. The
# net is split before placement into one buffer for each 200 loads of one unit, in name order,
# so that each buffer's loads sit together.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
    lappend loads [list [[$iterm getInst] getName] $iterm]
  }
}
set group_size 200
set index 0
set count 0
set unit ""
foreach load [lsort -dictionary -index 0 $loads] {
  lassign $load name iterm
  set load_unit [lindex [split $name .] 0]
  if {$count == $group_size || $load_unit ne $unit} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] scan_enable_buffer_$index]
    set local [odb::dbNet_create $block scan_enable_$index]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $local
    set unit $load_unit
    set count 0
    incr index
  }
  $iterm disconnect
  $iterm connect $local
  incr count
}
puts "place: scan_en split over $index buffers"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Wires are held to 100 um between buffers. In top-03 a BUFx6f drove 174 um of M2 and M3 to one
# load, which passed global routing with a 20% slew margin and read 470 ps extracted, against 320.
# Buffers on wires over a shard land up to 90 um from the nearest row, so legalization may move a
# cell 108 um (the default 27 um stopped on one such buffer with DPL-0036).
# Repair leaves nets under case analysis alone, so the test controls, which span the die to every
# shard, are freed for it and held again afterwards.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement -max_displacement {2000 400}

# A second round mends the slew of long wires whose buffers legalization moved.
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement -max_displacement {2000 400}
set_case_analysis 0 $test_controls
check_placement -verbose

# reports
estimate_parasitics -placement
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_worst_slack -min >> $reports/place_timing.rpt
report_tns -min >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -format full_clock_expanded \
  >> $reports/place_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/place_timing.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.rpt

write_db $::env(STAGE_OUTPUT)
