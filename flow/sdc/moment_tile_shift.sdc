source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode high, as the top drives it.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# The scan ports keep the functional budgets, so one budget serves the top in both modes.
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 $tile_inputs
set_input_delay {*}$outside -min 0.0 $tile_inputs
set_output_delay {*}$outside -max 4.0 $tile_outputs
set_output_delay {*}$outside -min 0.0 $tile_outputs
