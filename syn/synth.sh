#!/bin/sh
# usage: syn/synth.sh inline|sensor OUTDIR
set -eu
variant=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}

case $variant in
  inline) sensor=0 tx_enable=1 clusters=8 store_words=24576 ;;
  sensor) sensor=1 tx_enable=0 clusters=10 store_words=32768 ;;
  *) echo "synth.sh: unknown variant $variant" >&2; exit 2 ;;
esac

mkdir -p "$out"
rm -f "$out"/unit_*.json

# slang reads the primitive library itself so that PLL and DDR parameters survive
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources=$(ls "$rtl"/*.sv | grep -v '/ips_pkg.sv$' | tr '\n' ' ')
read="read_slang -D SYNTHESIS $cells $rtl/ips_pkg.sv $sources"

# each distinct unit is synthesized once, so the replicated ones cost one run
units="rgmii_mac parser matcher verifier_cluster dispatcher payload_buffer egress_path flow_engine control_regs"
blackboxes=$(for unit in $units; do printf ' --blackboxed-module %s' "$unit"; done)
unit_cells="t:rgmii_mac t:parser t:matcher t:verifier_cluster t:dispatcher t:payload_buffer t:egress_path t:flow_engine t:control_regs"

# slang gives the black-box instances every parameter of their module, which must go
yosys -q -p "$read --top ips_top -G SENSOR=$sensor $blackboxes;
  tee -q -o $out/blackbox_cells.txt dump $unit_cells"
unset=$(sed -n 's/^ *parameter \\\([A-Za-z0-9_]*\) .*/-unset \1/p' "$out/blackbox_cells.txt" | sort -u | tr '\n' ' ')

synth_shell() {
  yosys -l "$out/shell.log" -q -p "
    $read --top ips_top -G SENSOR=$sensor $blackboxes;
    copy parser parser_port0; copy parser parser_port1;
    copy parser parser_port2; copy parser parser_port3;
    chtype -set parser_port0 ips_top/g_parser?0?.u_parser;
    chtype -set parser_port1 ips_top/g_parser?1?.u_parser;
    chtype -set parser_port2 ips_top/g_parser?2?.u_parser;
    chtype -set parser_port3 ips_top/g_parser?3?.u_parser;
    setparam $unset $unit_cells t:parser_port*;
    synth_ecp5 -nowidelut -top ips_top;
    tee -q -o $out/stat_shell.txt stat;
    select ips_top;
    write_json -selected $out/shell.json"
}

synth_unit() {
  name=$1
  top=$2
  shift 2
  yosys -l "$out/unit_$name.log" -q -p "
    $read --top $top $*;
    synth_ecp5 -nowidelut -top $top;
    rename $top $name;
    tee -q -o $out/stat_$name.txt stat;
    select $name;
    write_json -selected $out/unit_$name.json"
}

# two runs at a time, the largest first
synth_unit payload_buffer payload_buffer -G REQUESTERS=$((clusters + 1)) & first=$!
synth_unit dispatcher dispatcher -G CLUSTERS=$clusters -G STORE_WORDS=$store_words & second=$!
wait $first
wait $second
synth_unit verifier_cluster verifier_cluster & first=$!
synth_unit matcher matcher & second=$!
wait $first
wait $second
synth_unit rgmii_mac rgmii_mac -G TX_ENABLE=$tx_enable & first=$!
synth_unit egress_path egress_path -G SENSOR=$sensor & second=$!
wait $first
wait $second
synth_unit flow_engine flow_engine & first=$!
synth_unit parser_port0 parser -G PORT=0 & second=$!
wait $first
wait $second
synth_unit parser_port1 parser -G PORT=1 & first=$!
synth_unit parser_port2 parser -G PORT=2 & second=$!
wait $first
wait $second
synth_unit parser_port3 parser -G PORT=3 & first=$!
synth_unit control_regs control_regs -G SENSOR=$sensor & second=$!
wait $first
wait $second
synth_shell

# stitch the units into the shell, with the cell library for the port directions
yosys -l "$out/merge.log" -q -p "
  read_verilog -lib +/lattice/cells_sim_ecp5.v +/lattice/cells_bb_ecp5.v;
  read_json $out/shell.json;
  $(for json in "$out"/unit_*.json; do printf 'read_json %s; ' "$json"; done)
  hierarchy -top ips_top;
  flatten;
  opt_clean;
  tee -q -o $out/stat.txt stat;
  select ips_top;
  write_json -selected $out/ips_top.json"

grep -A14 "cells$" "$out/stat.txt"
