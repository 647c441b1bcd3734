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
