source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode both clocks run at 25 MHz and are taken to rise together, so
# the pair stays one domain as in functional mode.
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name clk_cfg -source [get_ports clk] -divide_by 1 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN PORTS
# Bit 23 is the chain of the clk_cfg flops. Every port gets a quarter of the
# shift period each way.
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival clk_cfg]
set core_scan_inputs [get_ports -filter {name != scan_in[23]} {scan_in[*]}]
set core_scan_outputs [get_ports -filter {name != scan_out[23]} {scan_out[*]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_clock -max 10.0 [get_ports {scan_in[23]}]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$cfg_clock -max 10.0 [get_ports {scan_out[23]}]
set_output_delay {*}$cfg_clock -min 0.0 [get_ports {scan_out[23]}]

# FUNCTIONAL PORTS
# The tester holds them during shift, but their flops still check setup and hold on D.
set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser pix_tlast res_tready}]
set core_outputs [get_ports {pix_tready res_tdata[*] res_tvalid res_tlast}]
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$cfg_clock -max 10.0 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 10.0 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# RESETS
# test_mode bypasses the synchronizers, so rst_n and rst_cfg_n reach the reset
# pin of every flop directly. The bound lets that tree settle within half a
# shift period. The tester holds both resets inactive while it shifts, so
# release is not checked for hold.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
