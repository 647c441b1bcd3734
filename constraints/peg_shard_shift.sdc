# peg_shard shift mode (times in ps, loads in fF)

# scan_clk, which reaches the shard on its core_clk pin
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# OCV, and a wider margin on the SRAM, whose only view is typical
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Shift mode: the chains shift, with every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Both test modes run with test_mode high.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port has 4.0 ns of the scan_clk period, counted from the mean clock at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set inputs [get_ports {bc_data[*] bc_valid[*] bc_stamp[*] bc_tick rst_n xc_credit scan_en test_mode scan_in[*]}]
set outputs [get_ports {bc_credit xc_valid xc_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
