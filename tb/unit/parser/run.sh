#!/bin/sh
# usage: tb/unit/mac/run.sh [fault ...], faults as in gen.py; a fault run must fail
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/front}/tb_parser
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -j 2 --Mdir "$out/obj" \
  --top-module tb_parser \
"$root/rtl/ips_pkg.sv" "$root/rtl/parser_queue.sv" "$root/rtl/parser.sv" "$here/tb_parser.sv" > "$out/build.log"

status=0
for fault in ${*:-none}; do
  mkdir -p "$out/$fault"
  python3 "$here/gen.py" --out "$out/$fault" --fault "$fault"
  (cd "$out/$fault" && "$out/obj/Vtb_parser" > run.log) || true
  result=$(grep -E "^(PASS|FAIL) parser" "$out/$fault/run.log" || echo "FAIL parser, no result")
  echo "$fault: $result"
  case $result in PASS*) ;; *) status=1 ;; esac
done
exit $status
