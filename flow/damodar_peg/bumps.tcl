# Writes the bumps as feed points on the M9 straps for signoff's [power] table (BUMPS_TOML).
# Each rail has a bump every 50 um both ways, VSS offset from VDD by half of that, and each
# 16 um pad feeds every M9 strap of its net that it covers, at three points along the strap.

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set bump_pitch 50.0
set pad 16.0

set lines {}
foreach {net offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set points {}
  for {set x $offset} {$x + $pad / 2 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $offset} {$y + $pad / 2 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap west east south north
        set middle [expr {($west + $east) / 2}]
        if {$west < $x - $pad / 2 || $east > $x + $pad / 2} continue
        foreach step {-6.0 0.0 6.0} {
          set point [expr {$y + $step}]
          if {$point >= $south && $point <= $north} {
            lappend points [format {["M9", %.3f, %.3f]} $middle $point]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    error "no feed point found for $net"
  }
  puts "$net: [llength $points] feed points"
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}

set out [open $::env(BUMPS_TOML) w]
puts $out [join $lines \n]
close $out
