# Faults on the top's abstract for the keep-out check to catch: M1 to M7 obstructed over the whole
# die, as the abstract was before the PLL keep-out was opened, and the first M4 obstruction left out

set handle [open $::env(CASE_INPUT)]
set lines [split [read $handle] \n]
close $handle
regexp -line {^\s+SIZE (\S+) BY (\S+) ;} [join $lines \n] -> width height

set whole_die {}
set gap {}
set section ""
set layer ""
set dropped 0
foreach line $lines {
  if {[regexp {^  OBS} $line]} {
    set section obs
  } elseif {[regexp {^  END\M} $line]} {
    set section ""
  }
  set layer_line [expr {$section eq "obs" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]}]
  set rect_line [expr {$section eq "obs" && [regexp {^\s+RECT} $line]}]

  # whole die
  if {!$rect_line} {
    lappend whole_die $line
  }
  if {$layer_line} {
    lappend whole_die "     RECT  0 0 $width $height ;"
  }

  # gap on M4
  if {$rect_line && $layer eq "M4" && !$dropped} {
    set dropped 1
  } else {
    lappend gap $line
  }
}

foreach {name content} [list whole_die $whole_die gap $gap] {
  set handle [open $::env(CASE_OUTPUT)/$name.lef w]
  puts -nonewline $handle [join $content \n]
  close $handle
}
