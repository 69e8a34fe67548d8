source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.333 [get_ports clk]
# The clock unit divides clk by two outside the block, and clk_cfg rises with
# every second edge of clk at the pins, so the pair is timed as one domain.
create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# test_mode is held at 0 as in functional mode. It leads only through the
# synchronizer bypass, whose reset tree the functional reset shares, and the
# shift constraints time the bypass.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# INPUT HOLD MARGIN
# The flat check counts the port budgets from a mean clock arrival that takes in
# the tiles' registers, which differs from sign-off's at the fast corner: run C3
# read the hold of pix_tdata[50] 0.132 ns lower in the flat check (-0.044 ns)
# than at sign-off (+0.088 ns), with 0.1 ns of margin here. The layout
# therefore repairs hold on every data input against an input delay 0.15 ns
# below the budget's 0.
set input_hold -0.15

# PIXEL STREAM
set core_clock [at_mean_arrival clk]
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast}]
set_input_delay {*}$core_clock -max 3.3 $pixel_inputs
set_input_delay {*}$core_clock -min $input_hold $pixel_inputs
set_output_delay {*}$core_clock -max 3.3 [get_ports pix_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports pix_tready]

# RESULT STREAM
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast}]
set_output_delay {*}$core_clock -max 3.8 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs
set_input_delay {*}$core_clock -max 3.8 [get_ports res_tready]
set_input_delay {*}$core_clock -min $input_hold [get_ports res_tready]

# CONFIGURATION
set cfg_clock [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set_input_delay {*}$cfg_clock -max 8.3 $cfg_inputs
set_input_delay {*}$cfg_clock -min $input_hold $cfg_inputs
set_output_delay {*}$cfg_clock -max 8.3 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# TEST PORTS
# No case analysis on scan_en here. The flow then times the shift paths and the
# scan enable at the functional period and repairs their hold as well. The
# enable changes only between modes, so it gets no input delay and its tree the
# full period.
set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min $input_hold [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and rst_cfg_n assert asynchronously and are released through two-stage
# synchronizers. The bound brings an assertion to every synchronizer within one
# core period, and release needs no hold check because the synchronizer takes it.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
