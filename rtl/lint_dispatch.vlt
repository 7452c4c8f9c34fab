`verilator_config
// descriptor fields that only egress uses
lint_off -rule UNUSEDSIGNAL -file "*/dispatcher.sv" -match "*'desc_in'*"
// results are tagged by their thread slot, so their port and frame_no go unused
lint_off -rule UNUSEDSIGNAL -file "*/dispatcher.sv" -match "*'r2'*"
// egress keeps only the descriptor fields it acts on, and its port is implied
lint_off -rule UNUSEDSIGNAL -file "*/egress_sequencer.sv" -match "*'incoming'*"
lint_off -rule UNUSEDSIGNAL -file "*/egress_sequencer.sv" -match "*'verdict'*"
// the inline variant has no capture, so these inputs and the byte fifo stay unused there
lint_off -rule UNUSEDSIGNAL -file "*/egress_export.sv" -match "*'job_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*/egress_export.sv" -match "*'line_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*/egress_export.sv" -match "*'line_data'*"
lint_off -rule UNUSEDSIGNAL -file "*/egress_export.sv" -match "*'info_read'*"
lint_off -rule UNUSEDSIGNAL -file "*/egress_export.sv" -match "*'fifo_*'*"
// each variant leaves the other's half of the egress wiring unused
lint_off -rule UNUSEDSIGNAL -file "*/egress_path.sv"
