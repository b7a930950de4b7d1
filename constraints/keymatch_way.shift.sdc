# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode: scan shift and test mode are on, so every clock gate is open and the macro gate closed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# PORT LOADS
source /opt/signoff/sdc.tcl
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set outside [at_mean_arrival clk]

# TEST CONTROLS
# Case analysis holds these at 1 in this mode, so this budget times nothing. Layout times them from
# the bist mode's budget (doc/test.rst, Scan).
set_input_delay {*}$outside -max 2000 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

# SCAN PORTS
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# OTHER PORTS
# They hold still while a chain shifts, and get the scan ports' budget.
set other_inputs [get_ports {lk_* up_* bist_start rst_n}]
set_input_delay {*}$outside -max 2000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set other_outputs [get_ports {mt_* bist_done bist_fail*}]
set_output_delay {*}$outside -max 2000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
