# Damodar-PEG top, scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan shift: scan_clk through the clock mux, and every scan flop takes its chain input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# At four slots per side every shard holds bit 2 of both slot fields of its cross word low, and
# its timing model has no arc on those two outputs.
set_case_analysis 0 [get_pins {u_shard_*/xc_data[13] u_shard_*/xc_data[16]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port takes 4.0 ns of the tester's 10 ns period. In test_mode rst_n drives the internal
# reset and the port gate directly, so it is timed like any other input.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
