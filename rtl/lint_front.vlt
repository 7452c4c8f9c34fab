`verilator_config
lint_off -rule DECLFILENAME -file "*/ecp5_ddr.sv"
lint_off -rule UNUSEDPARAM -file "*/ecp5_ddr.sv"
lint_off -rule PINCONNECTEMPTY -file "*/mac_receive.sv"
lint_off -rule UNUSEDPARAM -file "*/crc32_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/parser.sv" -match "*fl_rsp*"
lint_off -rule PINCONNECTEMPTY -file "*/parser.sv"
