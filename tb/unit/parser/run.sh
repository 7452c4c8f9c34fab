#!/bin/sh
# usage: tb/unit/parser/run.sh [fault ...], faults as in gen.py or stale; a fault run must fail
set -eu
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD:-$root/build/front}/tb_parser
mkdir -p "$out"

flags="--binary --timing -Wno-fatal -Wno-INITIALDLY -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -j 2"
verilator $flags --Mdir "$out/obj" --top-module tb_parser \
  "$root/rtl/ips_pkg.sv" "$root/rtl/parser_queue.sv" "$root/rtl/parser.sv" "$here/tb_parser.sv" > "$out/build.log"
verilator $flags --Mdir "$out/straddle_obj" --top-module tb_straddle \
  "$root/rtl/ips_pkg.sv" "$root/rtl/crc32_pkg.sv" "$root/rtl/parser_queue.sv" "$root/rtl/parser.sv" \
  "$root/rtl/matcher.sv" "$here/tb_straddle.sv" > "$out/straddle_build.log"

status=0
for fault in ${*:-none}; do
  mkdir -p "$out/$fault"
  if [ "$fault" = stale ]; then
    (cd "$out/$fault" && "$out/straddle_obj/Vtb_straddle" +stale > run.log) || true
  else
    python3 "$here/gen.py" --out "$out/$fault" --fault "$fault"
    (cd "$out/$fault" && "$out/obj/Vtb_parser" > run.log) || true
    if [ "$fault" = none ]; then
      (cd "$out/$fault" && "$out/straddle_obj/Vtb_straddle" >> run.log) || true
    fi
  fi
  result=$(grep -E "^(PASS|FAIL) (parser|straddle)" "$out/$fault/run.log" | tr '\n' ' ')
  echo "$fault: ${result:-FAIL no result}"
  case $result in *FAIL*|"") status=1 ;; esac
done
exit $status
