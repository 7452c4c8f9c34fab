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

# the receive-side stamp through the fifo and the parser
verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -j 2 \
  --Mdir "$out/stamp_obj" --top-module tb_stamp \
  "$root/rtl/ips_pkg.sv" "$root/rtl/crc32_pkg.sv" "$root/tb/models/ecp5_ddr.sv" \
  "$root/rtl/reset_sync.sv" "$root/rtl/cdc_sync.sv" "$root/rtl/cdc_fifo.sv" \
  "$root/rtl/mac_event_cross.sv" "$root/rtl/mac_receive.sv" "$root/rtl/mac_transmit.sv" \
  "$root/rtl/rgmii_mac.sv" "$root/rtl/parser_queue.sv" "$root/rtl/parser.sv" \
  "$here/tb_stamp.sv" > "$out/stamp_build.log"

# receive clock cuts and resets at every phase of core_clk
verilator --binary --timing --no-sched-zero-delay -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD -j 2 \
  --Mdir "$out/cut_obj" --top-module tb_rx_cut \
  "$root/rtl/ips_pkg.sv" "$root/rtl/crc32_pkg.sv" "$root/tb/models/ecp5_ddr.sv" \
  "$root/rtl/reset_sync.sv" "$root/rtl/cdc_sync.sv" "$root/rtl/cdc_fifo.sv" \
  "$root/rtl/mac_event_cross.sv" "$root/rtl/mac_receive.sv" "$root/rtl/mac_transmit.sv" \
  "$root/rtl/rgmii_mac.sv" "$here/tb_rx_cut.sv" > "$out/cut_build.log"

status=0
for fault in ${*:-none}; do
  mkdir -p "$out/$fault"
  python3 "$here/gen.py" --out "$out/$fault" --fault "$fault"
  (cd "$out/$fault" && "$out/obj/Vtb_mac" > run.log) || true
  if [ "$fault" = none ]; then
    (cd "$out/$fault" && "$out/stamp_obj/Vtb_stamp" >> run.log) || true
    (cd "$out/$fault" && "$out/cut_obj/Vtb_rx_cut" >> run.log) || true
  fi
  result=$(grep -E "^(PASS|FAIL) (mac|stamp|cut)" "$out/$fault/run.log" | tr '\n' ' ')

  # a testbench that dies prints no result of its own
  names=mac
  [ "$fault" = none ] && names="mac stamp cut"
  for name in $names; do
    case $result in *"$name"*) ;; *) result="$result FAIL $name, no result" ;; esac
  done
  echo "$fault: $result"
  case $result in *FAIL*) status=1 ;; esac
done
exit $status
