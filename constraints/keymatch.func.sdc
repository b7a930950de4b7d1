# CLOCK
create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode: scan shift and test mode are off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The BIST window is held closed (running is 0, so its QN pin is 1). Lookup and command paths are
# then timed as in traffic. The bist mode leaves the window free and times the collector and the
# window's own paths at this clock.
set_case_analysis 1 [get_pins {u_bist_collect.running*/QN}]

# PORT LOADS
source /opt/signoff/sdc.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set outside [at_mean_arrival clk]

# KEY BUS
set key_inputs [get_ports {key_valid key_data* key_len* key_tag*}]
set_input_delay {*}$outside -max 290 $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
# key_ready leaves from a register like the results, and takes their budget.
set_output_delay {*}$outside -max 255 [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]

# RESULT BUS AND BIST STATUS
set result_outputs [get_ports {res_* bist_done bist_fail}]
set_output_delay {*}$outside -max 255 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# TEST CONTROLS
# Case analysis holds these in every mode. Layout frees them and times their paths from this
# budget with 15 periods (9.6 ns) for setup and at the launching edge for hold (doc/test.rst, Scan).
set_input_delay {*}$outside -max 290 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# SCAN PORTS
# Scan data carries nothing in this mode. Its wires to the south edge still get a bound, with the
# same share of the period outside as in shift (20%).
set_input_delay {*}$outside -max 128 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 128 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESET
# rst_n is asserted asynchronously and released through the two-flop synchronizer, so it has no
# clocked budget. Its wire keeps a bound of one period and no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 640
set_false_path -hold -from [get_ports rst_n]
