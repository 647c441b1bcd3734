# Every input port but the clock drives only buffers. Setup repair may remove that
# buffer (shard-04: scan_in[23] met its flop directly), so a plain buffer is put back. A hold
# cell on the port does not count: its delay grows steeply with the slew that the top delivers,
# which the shard's timing model cannot follow (top-03: 628 ps on one chain input in flat timing).
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    # Unread inputs stay bare; an input that meets only buffers is done.
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_input \
      -net_name port_input_net
    incr added
  }
  puts "ports: $added input ports given a buffer again"
}
