`verilator_config
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
lint_off -rule UNUSEDSIGNAL -file "*/axil_slave.sv" -match "*cfg_a?addr*"
