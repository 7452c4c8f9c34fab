#!/bin/sh
# flow engine and sram controller unit testbench, exits nonzero on any failure
# RTL selects another source folder, extra arguments go to the simulation (+inject=...)
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-${BUILD:-$root/build}/flow/unit}
mkdir -p "$out"

# shared DDR cell models
ddr=$root/tb/models/ecp5_ddr.sv

verilator --binary --timing -j "${JOBS:-2}" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -I"$here" --Mdir "$out/obj" --top-module tb_flow_engine -o tb_flow_engine \
  "$root/rtl/ips_pkg.sv" "$ddr" "$root/tb/models/sram_nobl.sv" \
  "$rtl/sram_ctrl.sv" "$rtl/flow_engine.sv" "$here/tb_flow_engine.sv" > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

"$out/obj/tb_flow_engine" "$@" | tee "$out/sim.log"
grep -q '^PASS$' "$out/sim.log" || exit 1

# the pin model flags each illegal sequence, in a four-state simulator
iverilog -g2012 -o "$out/model_check" "$root/tb/models/sram_nobl.sv" "$here/sram_model_check.sv"
vvp -n "$out/model_check" | tee "$out/model_check.log"
grep -q '^PASS$' "$out/model_check.log"
