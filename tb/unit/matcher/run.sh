#!/bin/sh
# usage: tb/unit/matcher/run.sh [fault ...], faults as in gen.py; a fault run must fail
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/front}/tb_matcher
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD -j 2 --Mdir "$out/obj" \
  --top-module tb_matcher \
  "$root/rtl/ips_pkg.sv" "$root/rtl/crc32_pkg.sv" "$root/rtl/matcher.sv" "$here/tb_matcher.sv" > "$out/build.log"

status=0
for fault in ${*:-none}; do
  mkdir -p "$out/$fault"
  python3 "$here/gen.py" --out "$out/$fault" --fault "$fault"
  for mode in stalls nostalls; do
    "$out/obj/Vtb_matcher" +dir="$out/$fault" +$mode > "$out/$fault/$mode.log" || true
    result=$(grep -E "^(PASS|FAIL) matcher" "$out/$fault/$mode.log" || echo "FAIL matcher, no result")
    echo "$fault $mode: $result"
    case $result in PASS*) ;; *) status=1 ;; esac
  done
done
exit $status
