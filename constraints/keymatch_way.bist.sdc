# CLOCK
create_clock -name clk -period 640 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The fakeram views are typical only, so the macros carry twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# MODE
# BIST mode: scan shift and test mode are off. The BIST engine's phase is left free, so the engine's
# paths into the macros, the clear after reset and the phase register's own paths are timed here.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# PORT LOADS
source /opt/signoff/sdc.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set outside [at_mean_arrival clk]

# BEAT, COMMAND AND RESET INPUTS
set beat_inputs [get_ports {lk_* up_* bist_start rst_n}]
set_input_delay {*}$outside -max 384 $beat_inputs
set_input_delay {*}$outside -min 0 $beat_inputs

# MATCH AND STATUS OUTPUTS
set way_outputs [get_ports {mt_* bist_done bist_fail*}]
set_output_delay {*}$outside -max 384 $way_outputs
set_output_delay {*}$outside -min 0 $way_outputs

# TEST CONTROLS
# Case analysis holds these in every mode. Layout frees them and times their paths from this
# budget with 15 periods (9.6 ns) for setup and at the launching edge for hold (doc/test.rst, Scan).
set_input_delay {*}$outside -max 384 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# SCAN PORTS
set_input_delay {*}$outside -max 384 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 384 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
