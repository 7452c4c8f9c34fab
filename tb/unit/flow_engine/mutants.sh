#!/bin/sh
# plants one fault at a time in copies of the flow engine and the sram controller
# and fails unless the unit testbench catches every one
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-${BUILD:-$root/build}/flow/mutants}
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

plant no_patch flow_engine.sv "s/patch_slot <= slot_valid \\& {bucket_seen\\[1\\]\\[release_port\\], bucket_seen\\[0\\]\\[release_port\\]};/patch_slot <= '0;/"
plant word_over_patch flow_engine.sv 's/ \&\& !slot_patched\[fill\]\[fill_word\[2\]\]//'
plant block_lost flow_engine.sv 's/release_record\[R_BLOCKED\] = own_block\[release_port\] \&\& !release_restart;/release_record[R_BLOCKED] = 1'"'"'b0;/'
plant lookup_first flow_engine.sv 's/!release_waiting \&\& probe_any/probe_any/'
plant no_interlock flow_engine.sv 's/stage_conflict = result_valid || stage_clash;/stage_conflict = result_valid;/'
plant no_table_wait flow_engine.sv 's/decide_ready = head_fresh \&\& !table_changed/decide_ready = head_fresh/'
plant compare_before_patch flow_engine.sv 's/!slot_collecting\[head\] \&\& !patch_slot\[head\]/!slot_collecting[head]/'
plant victim_younger flow_engine.sv 's/older = slot_elapsed\[head\]\[1\];/older = slot_elapsed[head][0];/' 's/newer = slot_elapsed\[head\]\[0\];/newer = slot_elapsed[head][1];/'
plant hash_initial_zero flow_engine.sv "s/    crc = '1;/    crc = '0;/"
plant clear_keeps_owner flow_engine.sv '/if (act_clear_begin) begin/,/if (act_clear_lookup) begin/{/own_valid     <= /d}'
plant epoch_frozen flow_engine.sv 's/^          epoch <= epoch + 6'"'"'d1;/          epoch <= epoch;/'
plant no_stamp_check flow_engine.sv "s/head_near\[w\]  <= near(slot_frame\[head\]\[7:0\], way_stamp\[head\]\[w\]);/head_near[w]  <= 1'b1;/"
plant syn_keeps_block flow_engine.sv 's/release_record\[R_BLOCKED\] = own_block\[release_port\] \&\& !release_restart;/release_record[R_BLOCKED] = own_block[release_port];/'
plant stamp_not_patched flow_engine.sv "s/        if (patch_slot\[s\] \&\& patch_way == 1'(w))\$/        if (1'b0)/"
plant no_refresh flow_engine.sv "s/^\( *\): slot_frame\[head\]\[7:0\] - 8'd128;/\1: way_stamp[head][w];/"
plant refresh_to_frame flow_engine.sv "s/: slot_frame\[head\]\[7:0\] - 8'd128;/: slot_frame[head][7:0];/"
plant owner_before_refresh flow_engine.sv "s/own_stamp\[p\]  <= way_match != 2'b00 ? head_stamp\[hit_way\]/own_stamp[p]  <= way_match != 2'b00 ? way_stamp[head][hit_way]/"
plant block_equal flow_engine.sv "s/head_near\[w\]  <= near(slot_frame\[head\]\[7:0\], way_stamp\[head\]\[w\]);/head_near[w]  <= slot_frame[head][7:0] == way_stamp[head][w];/"
plant window_short flow_engine.sv "s/return !behind\[7\] || behind == 8'd128;/return !behind[7];/"
plant restart_keeps_stamp flow_engine.sv "s/release_record\[R_STAMP +: 8\] = release_restart ? 8'd0 : own_stamp\[release_port\];/release_record[R_STAMP +: 8] = own_stamp[release_port];/" "s/        if (req\[p\].restart)\$/        if (1'b0)/"
plant install_from_count flow_engine.sv "s/      result_stamp <= slot_frame\[head\]\[7:0\];/      result_stamp <= 8'(counters[3]);/" "s/: slot_frame\[head\]\[7:0\];\$/: 8'(counters[3]);/"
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

# the write-back presented after the block has decided, so the patch timing is never reached
if OUT="$out/late/sim" "$here/run.sh" +inject=late_writeback > "$out/late.log" 2>&1; then
  echo "patch timing reached: MISSED"
  missed=1
else
  echo "patch timing reached: caught, $(grep -m1 'FAIL' "$out/late.log" | sed 's/^ *//')"
fi

exit $missed
