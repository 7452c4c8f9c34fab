#!/bin/sh
# usage: tb/unit/mac/run.sh [fault ...], faults as in gen.py; a fault run must fail
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/front}/tb_mac
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD -j 2 --Mdir "$out/obj" \
  --top-module tb_mac \
  "$root/rtl/ips_pkg.sv" "$root/rtl/crc32_pkg.sv" "$root/tb/models/ecp5_ddr.sv" \
  "$root/rtl/reset_sync.sv" "$root/rtl/cdc_sync.sv" "$root/rtl/cdc_fifo.sv" \
  "$root/rtl/mac_event_cross.sv" "$root/rtl/mac_receive.sv" "$root/rtl/mac_transmit.sv" \
  "$root/rtl/rgmii_mac.sv" "$here/tb_mac.sv" > "$out/build.log"

status=0
for fault in ${*:-none}; do
  mkdir -p "$out/$fault"
  python3 "$here/gen.py" --out "$out/$fault" --fault "$fault"
  (cd "$out/$fault" && "$out/obj/Vtb_mac" > run.log) || true
  result=$(grep -E "^(PASS|FAIL) mac" "$out/$fault/run.log" || echo "FAIL mac, no result")
  echo "$fault: $result"
  case $result in PASS*) ;; *) status=1 ;; esac
done
exit $status
