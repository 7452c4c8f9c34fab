#!/bin/sh
# plants one fault at a time in copies of the flow engine and the sram controller
# and fails unless the unit testbench catches every one
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/flow/mutants}
mkdir -p "$out"
missed=0

plant() {
  name=$1
  file=$2
  shift 2
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp "$root/rtl/flow_engine.sv" "$root/rtl/sram_ctrl.sv" "$out/$name/"
  for expression in "$@"; do
    sed -i "$expression" "$out/$name/$file"
  done
  if cmp -s "$out/$name/$file" "$root/rtl/$file"; then
    echo "$name: not planted"
    missed=1
    return
  fi
  if RTL="$out/$name" OUT="$out/$name/sim" "$here/run.sh" > "$out/$name/run.log" 2>&1; then
    echo "$name: MISSED"
    missed=1
  else
    echo "$name: caught, $(grep -m1 'FAIL\|sram_nobl' "$out/$name/run.log" | sed 's/^ *//')"
  fi
}

plant no_patch flow_engine.sv "s/patch_slot <= slot_valid \\& release_match;/patch_slot <= '0;/"
plant word_over_patch flow_engine.sv 's/if (word_valid \&\& !slot_patched\[word_slot\]\[word_index\[2\]\])/if (word_valid)/'
plant block_lost flow_engine.sv 's/req\[release_port\].blocked || own_block\[release_port\]/req[release_port].blocked/'
plant lookup_first flow_engine.sv 's/!release_waiting \&\& probe_any/probe_any/'
plant no_interlock flow_engine.sv 's/stage_conflict = result_valid || stage_clash;/stage_conflict = result_valid;/'
plant no_table_wait flow_engine.sv 's/ \&\& slot_fresh\[head\] \&\& !table_changed/ \&\& slot_fresh[head]/'
plant compare_before_patch flow_engine.sv 's/slot_beats\[s\] == 4'"'"'d8 \&\& !patch_slot\[s\]/slot_beats[s] == 4'"'"'d8/'
plant victim_younger flow_engine.sv 's/slot_older\[s\] <= elapsed\[1\] > elapsed\[0\];/slot_older[s] <= elapsed[1] < elapsed[0];/'
plant hash_initial_zero flow_engine.sv "s/    crc = '1;/    crc = '0;/"
plant clear_keeps_owner flow_engine.sv '/ACT_CLEAR_BEGIN: begin/,/ACT_CLEAR_LOOKUP: begin/{/own_valid     <= /d}'
plant epoch_frozen flow_engine.sv 's/            epoch <= epoch + 6'"'"'d1;/            epoch <= epoch;/'
plant no_turnaround sram_ctrl.sv 's/hold          <= sc_cmd_write \&\& remaining == 4'"'"'d1 \&\& !burst_write;/hold          <= 1'"'"'b0;/'
plant reset_cuts_burst sram_ctrl.sv "s/^      burst_deliver <= 1'b0;/      begin burst_deliver <= 1'b0; remaining <= 4'd0; end/"
plant stale_words_after_reset sram_ctrl.sv 's/beat_deliver <= burst_deliver \&\& run;/beat_deliver <= burst_deliver;/' '/if (!run)$/,+1d' 's/read_pipe   <= run ? /read_pipe   <= 1 ? /'
plant read_delay_short sram_ctrl.sv 's/localparam int READ_DELAY = 7;/localparam int READ_DELAY = 6;/'
plant enable_early sram_ctrl.sv 's/dq_oe <= write_pipe\[2\];/dq_oe <= write_pipe[1];/'

# the comparison against the replayed log, with a wrong reference outcome
if OUT="$out/inject/sim" "$here/run.sh" +inject=status > "$out/inject.log" 2>&1; then
  echo "reference status: MISSED"
  missed=1
else
  echo "reference status: caught, $(grep -m1 'FAIL' "$out/inject.log" | sed 's/^ *//')"
fi

exit $missed
