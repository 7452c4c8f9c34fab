`verilator_config
lint_off -rule PINCONNECTEMPTY -file "*/clock_reset.sv"
lint_off -rule PINCONNECTEMPTY -file "*/control_regs.sv"
lint_off -rule PINCONNECTEMPTY -file "*/ips_top.sv"
lint_off -file "*/ecp5_pll.sv"
lint_off -rule ZERODLY -file "*/ecp5_pll.sv"
