#!/bin/sh
# out-of-context synthesis, placement and routing of one unit
# usage: syn/ooc.sh TOP FREQ_MHZ OUTDIR [yosys read_slang options such as -G SENSOR=1]
set -eu
top=$1
freq=$2
out=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# OOC_FILES narrows the sources, otherwise every file in rtl/ is read
files=${OOC_FILES:-$(ls "$root"/rtl/*.sv | grep -v ips_pkg.sv | tr '\n' ' ')}

cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/synth.log" -p "read_slang -D SYNTHESIS $cells $root/rtl/ips_pkg.sv $files --top $top $*; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$out/$top.json" \
  --out-of-context --freq "$freq" --seed 1 \
  --report "$out/report.json" -q -l "$out/pnr.log"

grep -a "Max frequency" "$out/pnr.log"
