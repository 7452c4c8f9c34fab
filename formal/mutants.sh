#!/bin/sh
# plants one fault at a time in copies of the models and fails unless each gives an error
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${BUILD:-$here/../build}/flow/formal_mutants
mkdir -p "$out"
missed=0

plant() {
  name=$1
  model=$2
  expression=$3
  sed "$expression" "$here/$model.m" > "$out/$name.m"
  if cmp -s "$out/$name.m" "$here/$model.m"; then
    echo "$name: not planted"
    missed=1
    return
  fi
  rumur --quiet --threads 1 --output "$out/$name.c" "$out/$name.m" &&
    gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { missed=1; return; }
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  if grep -q 'No error found' "$out/$name.log"; then
    echo "$name: MISSED"
    missed=1
  else
    echo "$name: caught, $(grep -A2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')$(grep -o 'liveness property "[^"]*" violated' "$out/$name.log" | head -1)"
  fi
}

plant owned_victim flow_messages '/^          if !owned(w) then$/s//          if true then/'
plant duplicate_key flow_messages 's/^    if hit then$/    if false then/'
plant busy_answered flow_messages 's/^      if owned(hw) then$/      if true then/'
plant lost_owner flow_messages '0,/^        owner\[p\].state := OWNS;/s//        owner[p].state := FREE;/'
plant lookup_while_owner flow_messages 's/    flow_port(f) = p \& client\[p\].state = IDLE \& !req\[p\].full/    flow_port(f) = p \& client[p].state != WAITING \& !req[p].full/'
plant stray_response flow_messages 's/^  blocked_while_owned\[p\] := false;$/  blocked_while_owned[p] := false; rsp[p].full := true; rsp[p].status := REFUSED;/'
plant block_lost flow_messages 's/bucket\[w\].blocked := req\[p\].blocked | (owner\[p\].block_pending \& !req\[p\].restart);/bucket[w].blocked := req[p].blocked;/'
plant no_stamp_check flow_messages 's/^         \& behind(blk.frame, bucket\[w\].stamp) <= WINDOW then/         then/'
plant block_equal flow_messages 's/\& behind(blk.frame, bucket\[w\].stamp) <= WINDOW then/\& behind(blk.frame, bucket[w].stamp) = 0 then/'
plant no_refresh flow_messages 's/          if behind(req\[p\].frame, bucket\[hw\].stamp) > WINDOW then/          if false then/'
plant refresh_to_frame flow_messages 's/            bucket\[hw\].stamp := (req\[p\].frame + FRAMES - WINDOW) % FRAMES;/            bucket[hw].stamp := req[p].frame;/'
plant restart_keeps_stamp flow_messages 's/^        bucket\[w\].stamp := req\[p\].frame;/        bucket[w].stamp := owner[p].stamp;/'
plant span_past_window flow_messages 's/^  SPAN: 3;/  SPAN: 4;/'
plant syn_keeps_block flow_messages 's/(owner\[p\].block_pending \& !req\[p\].restart)/owner[p].block_pending/'
plant owner_kept_at_clear flow_messages '/rule "engine begins clear"/,/^end;/s/    if owner\[p\].state = OWNS then/    if false then/'
plant port_starved flow_messages 's/req\[p\].op = LOOKUP \& !rsp\[p\].full \& !release_pending()/req[p].op = LOOKUP \& !rsp[p].full \& !release_pending() \& p = 0/'
plant no_patch flow_pipeline 's/^      patch_slots(patch.way, patch.data);/      -- patch removed/'
plant word_over_patch flow_pipeline 's/      if !slot\[s\].patched\[x\] then/      if true then/'
plant probe_pair flow_pipeline 's/stage_valid \& ready \& !bucket_busy()/stage_valid \& ready \& !slot[free_slot()].valid/'
plant lookup_first flow_pipeline 's/!done \& !stage_valid \& !release_waiting()/!done \& !stage_valid/'
plant no_table_wait flow_pipeline 's/if !done \& cmp_fresh \& !table_changed \& /if !done \& cmp_fresh \& /'
plant write_dropped flow_pipeline 's/^      mem\[pending_write.way\] := pending_write.data;/      -- write dropped/'
plant result_age flow_pipeline 's/^      result.data := r;/      result.data := r; result.data.age := (r.age + 1) % EPOCHS;/'
plant block_lost_pipeline flow_pipeline 's/r.blocked := req\[p\].blocked | (owner\[p\].block_pending \& !req\[p\].restart);/r.blocked := req[p].blocked;/'
plant no_stamp_check_pipeline flow_pipeline 's/          if behind(slot\[s\].frame, slot\[s\].buf\[x\].stamp) <= WINDOW then/          if true then/'
plant restart_keeps_stamp_pipeline flow_pipeline 's/^        r.stamp := req\[p\].frame;/        r.stamp := r.stamp;/'
plant no_refresh_pipeline flow_pipeline 's/      if f = 0 \& behind(slot\[s\].frame, r.stamp) > WINDOW then/      if false then/'
plant clear_keeps_owner_pipeline flow_pipeline '/^rule "clear"$/,/^end;/{/owner\[p\]\.\(valid\|way\)/d}'
plant span_past_window_pipeline flow_pipeline 's/^  SPAN: 1;/  SPAN: 2;/'

exit $missed
