`verilator_config
// stages copy the instruction word and use the fields of its opcode
lint_off -rule UNUSEDSIGNAL -file "*/verifier_cluster.sv" -match "*Bits of signal are not used: 'ins'*"
