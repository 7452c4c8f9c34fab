#!/bin/sh
# usage: syn/pack.sh inline|sensor SYNTHDIR
set -eu
variant=$1
dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)

python3 "$root/tools/pinplan.py" --check

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$dir/ips_top.json" --lpf "$root/constraints/ips.lpf" \
  --pack-only --report "$dir/pack_report.json" -l "$dir/pack.log" -q

grep -a -A16 "Device utilisation" "$dir/pack.log"
echo "pack.sh: $variant packed"
