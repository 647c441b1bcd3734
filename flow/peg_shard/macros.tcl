# SRAM row, shard pins and taps
source $::env(PROJECT_ROOT)/flow/common/open.tcl

set core [$block getCoreArea]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# SRAMs from east to west: quotes and state nearest the spine-facing edge, so that data runs
# from the link registers through the NBBO logic to the slot evaluator.
set order {quote_a quote_b state slot_0 slot_1 slot_2 slot_3}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set role ""
  foreach name $order {
    set pattern [regsub {_(\d)$} $name {(_|\[)\1}]
    if {[regexp "(^|\\.|_)${pattern}(\\.|\\\]|$)" [string map {\\ {}} [$inst getName]]]} { set role $name }
  }
  if {$role eq "" || [dict exists $srams $role]} {
    error "macros: [$inst getName] matches no SRAM role or repeats one"
  }
  dict set srams $role $inst
}
if {[dict size $srams] != [llength $order]} {
  error "macros: found [dict size $srams] SRAMs, expected [llength $order]"
}

# Each SRAM stands upright against the north edge with its pin column to the west, and
# the east column holds the link registers. The SRAM's M4 pins lie on a 48 nm grid from its
# origin, so the origin drops to that grid to put every pin on an M4 track.
set pin_column 8.0
set right [expr {[um [$core xMax]] - $pin_column}]
foreach role $order {
  set inst [dict get $srams $role]
  set master [$inst getMaster]
  set x [expr {$right - [um [$master getWidth]]}]
  set y [expr {floor(([um [$core yMax]] - [um [$master getHeight]]) / 0.048 + 1e-6) * 0.048}]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-8s %-28s at %.3f %.3f" $role [$inst getName] $x $y]
  set right [expr {$x - $pin_column}]
  set logic_top $y
}

# Pins on the east edge, in M4. The broadcast arrives from the north on the spine and the
# candidates leave to the south, so the broadcast takes the edge above the clock pin and the
# cross link and test pins the edge below it. The clock pin sits at the middle of the logic band.
proc port_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]} $name -> index
      lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
      unset -nocomplain index
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
set north {}
foreach pattern {bc_valid* bc_tick bc_stamp* bc_data* rst_n bc_credit} {
  lappend north {*}[port_bits $pattern]
}
set south {}
foreach pattern {xc_credit xc_valid xc_data* scan_en test_mode scan_in* scan_out*} {
  lappend south {*}[port_bits $pattern]
}
set placed [concat $north $south core_clk]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "macros: port [$bterm getName] has no place on the edge" }
}

# M4 tracks every 48 nm from 12 nm; a pin is 24 nm wide and 240 nm deep.
set track 0.048
set track_offset 0.012
set edge_x [expr {[um [$die xMax]] - 0.12}]
set clock_y [expr {([um [$core yMin]] + $logic_top) / 2}]
proc on_track {y} { expr {$::track_offset + round(($y - $::track_offset) / $::track) * $::track} }
proc place_group {names top bottom} {
  set pitch [expr {($top - $bottom) / [llength $names]}]
  set y [expr {$top - $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $::edge_x [on_track $y]] -pin_size {0.24 0.024}
    set y [expr {$y - $pitch}]
  }
  return $pitch
}
set keep_clear 1.0
set north_pitch [place_group $north [expr {[um [$core yMax]] - 1.0}] [expr {$clock_y + $keep_clear}]]
set south_pitch [place_group $south [expr {$clock_y - $keep_clear}] [expr {[um [$core yMin]] + 1.0}]]
place_pin -pin_name core_clk -layer M4 -location [list $edge_x [on_track $clock_y]] -pin_size {0.24 0.024}
puts [format "macros: %d pins north of the clock at %.3f um pitch, %d south at %.3f, clock at y %.3f" \
  [llength $north] $north_pitch [llength $south] $south_pitch $clock_y]

# taps and end caps, with rows cut one micron around each SRAM
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $::env(STAGE_OUTPUT)
