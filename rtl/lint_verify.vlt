`verilator_config
// stages copy the whole thread record and use a few of its fields
lint_off -rule UNUSEDSIGNAL -file "*/verifier_cluster.sv" -match "*Bits of signal are not used: 't'*"
