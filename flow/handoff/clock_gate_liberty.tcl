# Copy of a kit sequential Liberty whose clock gates keep their rising clock arc in every mode
#
# OpenSTA disables a clock gate's unconditional CLK to GCLK arc once the conditional arc's 'when'
# is constant true, as with SE tied high in shift mode, and the gated flops are then left without
# a rising clock. The copy drops that 'when' from the arcs to GCLK only, as sign-off's copy does.
lassign $argv source target
set input [open $source]
set lines [split [read $input] \n]
close $input

set depth 0
set pin ""
set timing 0
set dropped 0
set output {}
foreach line $lines {
  regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin
  if {[regexp {^\s*timing\s*\(\)\s*\{} $line]} {
    set timing [expr {$depth + 1}]
  }
  if {$pin eq "GCLK" && $timing && [regexp {^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $line -> indent]} {
    set line $indent
    incr dropped
  }
  lappend output $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth < $timing} {
    set timing 0
  }
}

if {!$dropped} {
  puts "clock_gate_liberty: FAIL: $source has no clock gate arc with the scan enable condition"
  exit 1
}
set handle [open $target.part w]
puts -nonewline $handle [join $output \n]
close $handle
file rename -force $target.part $target
puts "clock_gate_liberty: $dropped conditions dropped from $source"
