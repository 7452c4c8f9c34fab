`verilator_config
// stages copy the instruction word and use the fields of its opcode
lint_off -rule UNUSEDSIGNAL -file "*/verifier_cluster.sv" -match "*Bits of signal are not used: 'ins'*"
// the last execute stage gets the whole pipeline record
lint_off -rule UNUSEDSIGNAL -file "*/verifier_cluster.sv" -match "*Bits of signal are not used: 'xd'*"
