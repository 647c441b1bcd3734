# Hold repair: 8 ps inside the block, 15 ps on paths that cross its boundary
#
# The 8 ps cover the 4 to 6 ps by which flat timing reads hold inside a block worse than the
# block alone. Boundary paths need 15 ps at FF, so for repair only the inputs' minimum delay is
# lowered and the outputs' raised by 7 ps more. The kit's two smallest hold cells, which the
# platform bars with its weak cells, serve as delay cells here: with HB4xp67 as well, repair
# took it for nearly every scan input, and hold cells reached 10.2% of the cell area.
proc repair_hold {clock max_percent} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -min -7 [all_inputs -no_clocks]
  set_output_delay {*}$outside -min 7 [all_outputs]
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 8 -max_buffer_percent $max_percent
  set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -min 0 [all_outputs]
}

# The SRAM's inputs read their hold after extraction up to 11 ps worse than repair estimated
# (shard-04: -3.3 ps on a write enable after repair to 8 ps). Every SRAM input whose estimated
# hold slack at FF lies under margin ps, and whose setup slack at SS exceeds 100 ps, gets a hold
# cell in front of it; two rounds.
proc pad_macro_inputs {margin} {
  set added 0
  for {set round 0} {$round < 2} {incr round} {
    set pins {}
    foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*"] {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "clk"} continue
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {![string is double -strict $hold] || ![string is double -strict $setup]} continue
        if {$hold < $margin && $setup > 100} { lappend pins $pin }
      }
    }
    if {![llength $pins]} break
    unset_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
    foreach pin $pins {
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [list [get_full_name $pin]] \
        -buffer_name hold_macro -net_name hold_macro_net
      incr added
    }
    set_dont_use [get_lib_cells */HB2xp67_ASAP7_75t_R]
  }
  puts "hold: $added hold cells ahead of macro inputs under $margin ps"
}
