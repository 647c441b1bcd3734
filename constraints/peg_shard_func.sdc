# peg_shard functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV, and a wider margin on the SRAM, whose only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Functional mode holds the test controls low. The flow sets FLOW_TEST_PINS_FREE to leave
# them free while it places and repairs, so that shift paths get hold repair too.
if {![info exists ::env(FLOW_TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# The top guarantees these transitions at the shard's pins (ps). The timing views are written at
# them in place of the driving cell below, carry them as max_transition, and the published clock
# latency is characterized at the clock pin's figure.
set clock_pin_transition 60
set data_pin_transition 100

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock at the shard's registers, which the shard publishes
# as about 220 ps after its core_clk pin. Every port meets a flop on both sides of the
# boundary, so the outside and the shard each get about half of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# spine broadcast and reset
set spine_inputs [get_ports {bc_data[*] bc_valid[*] bc_stamp[*] bc_tick rst_n}]
set_input_delay {*}$outside -max 625 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# input credits
set_output_delay {*}$outside -max 625 [get_ports bc_credit]
set_output_delay {*}$outside -min 0 [get_ports bc_credit]

# cross candidates and egress credits
set_output_delay {*}$outside -max 625 [get_ports {xc_valid xc_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {xc_valid xc_data[*]}]
set_input_delay {*}$outside -max 625 [get_ports xc_credit]
set_input_delay {*}$outside -min 0 [get_ports xc_credit]

# test controls and chain ends
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 625 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
