`verilator_config
lint_off -rule BLKSEQ -file "*tb/top/tb_top.sv"
lint_off -rule BLKSEQ -file "*tb/models/rgmii_phy.sv"
lint_off -rule BLKSEQ -file "*tb/models/usb_host.sv"
lint_off -rule ZERODLY -file "*tb/top/tb_top.sv"
lint_off -rule ZERODLY -file "*tb/models/rgmii_phy.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/top/tb_top.sv"
lint_off -rule UNUSEDSIGNAL -file "*tb/models/usb_host.sv" -match "*usb_siwu_n*"
