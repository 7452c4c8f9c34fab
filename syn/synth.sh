#!/bin/sh
# usage: syn/synth.sh inline|sensor OUTDIR
set -eu
variant=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)

case $variant in
  inline) sensor=0 ;;
  sensor) sensor=1 ;;
  *) echo "synth.sh: unknown variant $variant" >&2; exit 2 ;;
esac

mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources=$(ls "$root"/rtl/*.sv | grep -v '/ips_pkg.sv$' | tr '\n' ' ')

# slang reads the primitive library itself so that PLL and DDR parameters survive
yosys -l "$out/synth.log" -q -p "
  read_slang -D SYNTHESIS $cells $root/rtl/ips_pkg.sv $sources --top ips_top -G SENSOR=$sensor;
  synth_ecp5 -nowidelut -top ips_top;
  tee -q -o $out/stat.txt stat;
  write_json $out/ips_top.json"

grep -A14 "cells$" "$out/stat.txt"
