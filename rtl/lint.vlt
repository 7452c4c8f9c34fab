`verilator_config
lint_off -rule UNUSEDPARAM -file "*/ips_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/ips_pkg.sv"
lint_off -rule SYNCASYNCNET -file "*/cdc_fifo.sv"
lint_off -rule UNOPTFLAT -file "*/ips_top.sv" -match "*blk_valid*"
// the sensor builds its MACs without a transmitter
lint_off -rule UNUSEDSIGNAL -file "*/rgmii_mac.sv" -match "*'tx_*"
