# Damodar-PEG top, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off in functional mode, and the clock mux passes core_clk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival core_clk]

# quote ports
set quote_in [get_ports {quote*_valid quote*_data}]
set_input_delay {*}$outside -max 500 $quote_in
set_input_delay {*}$outside -min 0 $quote_in
set_output_delay {*}$outside -max 500 [get_ports quote*_ready]
set_output_delay {*}$outside -min 0 [get_ports quote*_ready]

# order port
set order_in [get_ports {order_valid order_data}]
set_input_delay {*}$outside -max 680 $order_in
set_input_delay {*}$outside -min 0 $order_in
set_output_delay {*}$outside -max 680 [get_ports order_ready]
set_output_delay {*}$outside -min 0 [get_ports order_ready]

# cross port
set cross_out [get_ports {cross_valid cross_data}]
set_output_delay {*}$outside -max 560 $cross_out
set_output_delay {*}$outside -min 0 $cross_out
set_input_delay {*}$outside -max 560 [get_ports cross_ready]
set_input_delay {*}$outside -min 0 [get_ports cross_ready]

# Scan chain ends carry nothing while scan_en is low, and shift mode times them. Here they keep
# a tenth of the period outside, so the chain-end wires of the north shards (600 um to the
# south edge) are timed against nearly the whole period.
set_input_delay {*}$outside -max 125 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 125 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# rst_n is asynchronous and reaches only the clears of the two synchronizer stages. Their fall
# passes two more flops before it closes the ports, so no output follows rst_n between edges. The
# bound keeps its wire inside one period, and hold has no meaning for it.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
