# Stitched shard with three broken chains, for the scan shift simulation
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc chain_flop {chain position} {
  set flop [lindex [dict get $::chains $chain] $position]
  set inst [$::block findInst $flop]
  if {$inst eq "NULL"} { error "no flop $flop on chain $chain" }
  return $inst
}

set chains [dict create]
set list [open $::env(CASE_CHAINS)]
while {[gets $list line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line " "] chain position flop
  dict lappend chains $chain $flop
}
close $list

# chain 5: flop 100 loses its scan input
[[chain_flop 5 100] findITerm SI] disconnect

# chain 12: flop 50 takes its scan input from flop 48, so flop 49 drops out
set input [[chain_flop 12 50] findITerm SI]
$input disconnect
$input connect [[[chain_flop 12 48] findITerm QN] getNet]

# Chains 20 and 21 join into one of 442 flops: the first flop of chain 21 takes the last QN of
# chain 20, whose scan_out buffer is left open.
set last [[chain_flop 20 end] findITerm QN]
foreach iterm [[[$block findBTerm {scan_out[20]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} { [[$iterm getInst] findITerm A] disconnect }
}
set input [[chain_flop 21 0] findITerm SI]
$input disconnect
$input connect [$last getNet]

write_verilog $::env(CASE_OUTPUT)
