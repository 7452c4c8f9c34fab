#!/bin/sh
# usage: syn/pnr.sh inline|sensor SEED OUTDIR, netlist from syn/synth.sh in $SYNTH_DIR
set -eu
variant=$1
seed=$2
out=$3
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${SYNTH_DIR:-$root/build/synth/$variant}/ips_top.json
mkdir -p "$out"

python3 "$root/tools/pinplan.py" --check

# a timing failure still leaves the report and the routed design for syn/report.py
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf "$root/constraints/ips.lpf" \
  --pre-place "$root/syn/floorplan.py" \
  --placer static --seed "$seed" --threads 1 \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --textcfg "$out/ips_top.config" -l "$out/pnr.log" -q || status=$?

ecppack --compress "$out/ips_top.config" "$out/ips_top.bit"

# small picture of the placement for the run record
python3 "$root/syn/placement_png.py" "$out/routed.json" "$out/placement.png"

grep -a "Max frequency" "$out/pnr.log" | tail -n 8
exit $status
