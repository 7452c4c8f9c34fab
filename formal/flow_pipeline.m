const
  PORTS: 2;
  FLOWS: 3;
  WAYS: 2;
  EPOCHS: 4;
  SLOTS: 2;
  BEATS: 4;

  -- Frame numbers are cut further than in the message model, which keeps the run within its
  -- five minutes, and SPAN <= WINDOW < FRAMES - SPAN holds as there.
  FRAMES: 4;
  WINDOW: 2;
  SPAN: 1;

type
  port_t: 0..PORTS-1;
  flow_t: 0..FLOWS-1;
  way_t: 0..WAYS-1;
  epoch_t: 0..EPOCHS-1;
  frame_t: 0..FRAMES-1;
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS;
  status_t: enum {HIT, NEW, BUSY, REFUSED};
  op_t: enum {LOOKUP, WRITEBACK, RELEASE};
  client_state_t: enum {IDLE, WAITING, OWNER};

  -- front half holds key, valid, age, blocked and the stamp (flow a only), back half the
  -- tail (gen marks the writer)
  record_t: record
    valid: boolean;
    flow: flow_t;
    age: epoch_t;
    blocked: boolean;
    stamp: frame_t;
    gen: boolean;
    back_gen: boolean;
  end;

  -- frame numbers only for port 0
  request_t: record
    valid: boolean;
    op: op_t;
    flow: flow_t;
    frame: frame_t;
    blocked: boolean;
    restart: boolean;
    gen: boolean;
  end;

  entry_t: record
    valid: boolean;
    way: way_t;
    block_pending: boolean;
  end;

  -- probe in flight, lookup or block, with the bucket words it has collected
  slot_rec_t: record
    valid: boolean;
    block: boolean;
    frame: frame_t;
    port: port_t;
    flow: flow_t;
    beats: beat_t;
    buf: array[way_t] of record_t;
    patched: array[way_t] of boolean;
    sram: array[way_t] of record_t;
  end;

  write_rec_t: record
    valid: boolean;
    way: way_t;
    data: record_t;
  end;

var
  -- sram contents and the reference table, updated in log order
  mem: array[way_t] of record_t;
  spec: array[way_t] of record_t;

  -- engine tables
  owner: array[port_t] of entry_t;
  epoch: epoch_t;
  inflight: array[port_t] of boolean;
  stage_valid: boolean;
  stage_block: boolean;
  stage_frame: frame_t;
  stage_port: port_t;
  stage_flow: flow_t;
  slot: array[slot_t] of slot_rec_t;
  pending_write: write_rec_t;

  -- compare of the head probe registered a clock ahead of its decision
  cmp_fresh: boolean;
  cmp_status: status_t;
  cmp_way: way_t;
  table_changed: boolean;

  -- decision waiting one clock for its write, and a write-back waiting for its patch
  result: write_rec_t;
  result_cycle: boolean;
  patch: write_rec_t;

  -- requesters
  req: array[port_t] of request_t;
  rsp_valid: array[port_t] of boolean;
  rsp_status: array[port_t] of status_t;
  rsp_record: array[port_t] of record_t;
  client: array[port_t] of client_state_t;
  client_flow: array[port_t] of flow_t;
  client_blocked: array[port_t] of boolean;
  client_gen: array[port_t] of boolean;
  client_frame: array[port_t] of frame_t;

  -- block of flow a, presented while blk_valid and in the pipeline until it decides
  blk_valid: boolean;
  blk_live: boolean;
  blk_frame: frame_t;
  blk_creator: boolean;
  blocked_while_owned: array[port_t] of boolean;

  -- way of the record that the block's frame found or that its SYN write-back started, in
  -- the reference table
  found_valid: boolean;
  found_way: way_t;

function flow_port(f: flow_t): port_t;
begin
  if f = 1 then return 1; else return 0; endif;
end;

function owned(w: way_t): boolean;
begin
  for p: port_t do
    if owner[p].valid & owner[p].way = w then return true; endif;
  endfor;
  return false;
end;

function elapsed(r: record_t): epoch_t;
begin
  return (epoch + EPOCHS - r.age) % EPOCHS;
end;

procedure empty_record(var r: record_t);
begin
  r.valid := false;
  undefine r.flow;
  undefine r.age;
  r.blocked := false;
  undefine r.stamp;
  r.gen := false;
  r.back_gen := false;
end;

function behind(frame: frame_t; stamp: frame_t): frame_t;
begin
  return (frame + FRAMES - stamp) % FRAMES;
end;

procedure lose_found();
begin
  found_valid := false;
  undefine found_way;
end;

procedure end_block();
begin
  blk_live := false;
  undefine blk_frame;
  blk_creator := false;
  lose_found();
end;

procedure empty_slot(s: slot_t);
begin
  slot[s].valid := false;
  undefine slot[s].block;
  undefine slot[s].frame;
  undefine slot[s].port;
  undefine slot[s].flow;
  slot[s].beats := 0;
  for w: way_t do
    undefine slot[s].buf[w];
    slot[s].patched[w] := false;
    undefine slot[s].sram[w];
  endfor;
end;

-- Frame numbers of port 0 are kept relative to its latest frame, which is always 0. A new
-- frame moves every number and stamp back by one.
procedure move_back(var r: record_t);
begin
  if !isundefined(r.stamp) then
    r.stamp := (r.stamp + FRAMES - 1) % FRAMES;
  endif;
end;

procedure start_frame();
begin
  for w: way_t do
    move_back(mem[w]);
    move_back(spec[w]);
  endfor;
  for s: slot_t do
    if !isundefined(slot[s].frame) then
      slot[s].frame := (slot[s].frame + FRAMES - 1) % FRAMES;
    endif;
    for w: way_t do
      move_back(slot[s].buf[w]);
      move_back(slot[s].sram[w]);
    endfor;
  endfor;
  if !isundefined(stage_frame) then
    stage_frame := (stage_frame + FRAMES - 1) % FRAMES;
  endif;
  move_back(pending_write.data);
  move_back(result.data);
  move_back(patch.data);
  if blk_live then
    blk_frame := (blk_frame + FRAMES - 1) % FRAMES;
  endif;
end;

-- a new frame of port 0 at most SPAN frames after the waiting block's frame
function frame_allowed(): boolean;
begin
  return !blk_live | (1 + FRAMES - blk_frame) % FRAMES <= SPAN;
end;

-- lookup decision over a bucket image, shared by the reference and the pipeline
procedure decide(bucket: array[way_t] of record_t; f: flow_t;
                 var s: status_t; var w: way_t);
var hit: boolean; found: boolean;
begin
  hit := false;
  for x: way_t do
    if bucket[x].valid & bucket[x].flow = f then hit := true; w := x; endif;
  endfor;
  if hit then
    if owned(w) then s := BUSY; else s := HIT; endif;
    return;
  endif;

  found := false;
  for x: way_t do
    if !found & !owned(x) & !bucket[x].valid then found := true; w := x; endif;
  endfor;
  if !found then
    for x: way_t do
      if !owned(x) then
        if !found then
          found := true; w := x;
        elsif elapsed(bucket[x]) > elapsed(bucket[w]) then
          w := x;
        endif;
      endif;
    endfor;
  endif;
  if found then s := NEW; else s := REFUSED; endif;
end;

function bucket_busy(): boolean;
begin
  return slot[0].valid | slot[1].valid | result.valid;
end;

function release_waiting(): boolean;
begin
  for p: port_t do
    if req[p].valid & req[p].op != LOOKUP & !inflight[p] then return true; endif;
  endfor;
  return false;
end;

function free_slot(): slot_t;
begin
  if !slot[0].valid then return 0; else return 1; endif;
end;

function receiving_slot(): slot_t;
begin
  if slot[0].valid & slot[0].beats < BEATS then return 0; else return 1; endif;
end;

procedure answer(p: port_t; s: status_t; r: record_t);
begin
  rsp_valid[p] := true;
  rsp_status[p] := s;
  if s = HIT | s = NEW then
    rsp_record[p] := r;
  else
    undefine rsp_record[p];
  endif;
end;

procedure take_request(p: port_t);
begin
  req[p].valid := false;
  undefine req[p].op;
  undefine req[p].flow;
  undefine req[p].frame;
  undefine req[p].blocked;
  undefine req[p].restart;
  undefine req[p].gen;
end;

-- serve the probe at the head of the slots
procedure serve_probe(s: slot_t);
var st: status_t; w: way_t; ref_st: status_t; ref_w: way_t; r: record_t; p: port_t; f: flow_t;
    applied: boolean;
begin
  p := slot[s].port;
  f := slot[s].flow;
  result_cycle := true;
  st := cmp_status;
  if st != REFUSED then w := cmp_way; else undefine w; endif;

  for x: way_t do
    if slot[s].buf[x].gen != slot[s].buf[x].back_gen then
      error "torn record reached a decision";
    endif;
    if slot[s].buf[x] != spec[x] then
      error "stale or misplaced record reached a decision";
    endif;
  endfor;

  if slot[s].block then
    applied := false;
    if st = HIT | st = BUSY then
      for x: way_t do
        if w = x then
          if behind(slot[s].frame, slot[s].buf[x].stamp) <= WINDOW then
            applied := true;
            if !(found_valid & found_way = x) then
              error "block reached a record that its frame did not find";
            endif;
            r := slot[s].buf[x];
            r.blocked := true;
            result.valid := true;
            result.way := x;
            result.data := r;
            spec[x].blocked := true;
            for q: port_t do
              if owner[q].valid & owner[q].way = x then
                owner[q].block_pending := true;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endif;
    if found_valid then
      for q: port_t do
        if owner[q].valid & owner[q].way = found_way then
          blocked_while_owned[q] := true;
        endif;
      endfor;
    endif;
    if !applied & found_valid then
      error "block of the found record lost";
    endif;
    end_block();
  else
    decide(spec, f, ref_st, ref_w);
    if st != ref_st | ((st = HIT | st = NEW) & w != ref_w) then
      error "pipeline decision differs from the reference";
    endif;

    if st = HIT then
      r := slot[s].buf[w];
      if f = 0 & behind(slot[s].frame, r.stamp) > WINDOW then
        r.stamp := (slot[s].frame + FRAMES - WINDOW) % FRAMES;
      endif;
    elsif st = NEW then
      if found_valid & found_way = w then
        lose_found();
      endif;
      r.valid := true;
      r.flow := f;
      if f = 0 then r.stamp := slot[s].frame; else undefine r.stamp; endif;
      r.blocked := false;
      r.gen := false;
      r.back_gen := false;
    endif;
    if st = HIT | st = NEW then
      r.age := epoch;
      result.valid := true;
      result.way := w;
      result.data := r;
      spec[w] := r;
      owner[p].valid := true;
      owner[p].way := w;
      owner[p].block_pending := false;
    endif;
    answer(p, st, r);
    epoch := (epoch + 1) % EPOCHS;
  endif;

  if !slot[s].block then inflight[p] := false; endif;
  empty_slot(s);
  if s = 0 & slot[1].valid then
    slot[0] := slot[1];
    empty_slot(1);
  endif;
end;

procedure patch_slots(w: way_t; r: record_t);
begin
  for s: slot_t do
    if slot[s].valid then
      slot[s].buf[w] := r;
      slot[s].patched[w] := true;
    endif;
  endfor;
end;

procedure serve_release(p: port_t);
var w: way_t; r: record_t;
begin
  if owner[p].valid then
    w := owner[p].way;
    if req[p].op = WRITEBACK then
      r := spec[w];
      r.blocked := req[p].blocked | (owner[p].block_pending & !req[p].restart);
      if req[p].restart then
        r.stamp := req[p].frame;
      endif;
      r.gen := req[p].gen;
      r.back_gen := req[p].gen;
      spec[w] := r;
      mem[w] := r;
      if slot[0].valid | slot[1].valid then
        patch.valid := true;
        patch.way := w;
        patch.data := r;
      endif;
    endif;
    if blocked_while_owned[p] & !req[p].restart & !spec[w].blocked then
      error "block lost to a write-back";
    endif;
    if req[p].op = WRITEBACK & req[p].restart & spec[w].blocked then
      error "restarted connection blocked";
    endif;
  endif;
  if blk_live & blk_creator & p = 0 then
    blk_creator := false;
  elsif found_valid & owner[p].valid & owner[p].way = found_way & req[p].op = WRITEBACK
        & req[p].restart then
    lose_found();
  endif;
  owner[p].valid := false;
  undefine owner[p].way;
  owner[p].block_pending := false;
  blocked_while_owned[p] := false;
  take_request(p);
  undefine client_flow[p];
end;

startstate
begin
  for w: way_t do
    empty_record(mem[w]);
    empty_record(spec[w]);
  endfor;
  epoch := 0;
  stage_valid := false;
  undefine stage_block;
  undefine stage_frame;
  undefine stage_port;
  undefine stage_flow;
  for s: slot_t do empty_slot(s); endfor;
  pending_write.valid := false;
  undefine pending_write.way;
  undefine pending_write.data;
  result := pending_write;
  result_cycle := false;
  patch := pending_write;
  cmp_fresh := false;
  undefine cmp_status;
  undefine cmp_way;
  table_changed := false;
  for p: port_t do
    owner[p].valid := false;
    undefine owner[p].way;
    owner[p].block_pending := false;
    inflight[p] := false;
    take_request(p);
    rsp_valid[p] := false;
    undefine rsp_status[p];
    undefine rsp_record[p];
    client[p] := IDLE;
    undefine client_flow[p];
    undefine client_blocked[p];
    undefine client_gen[p];
    undefine client_frame[p];
    blocked_while_owned[p] := false;
  endfor;
  blk_valid := false;
  end_block();
end;

-- flow clients present one request at a time and take every response at once
ruleset p: port_t; f: flow_t do
  rule "client presents lookup"
    flow_port(f) = p & client[p] = IDLE & !req[p].valid & (p != 0 | frame_allowed())
  ==>
  begin
    req[p].valid := true;
    req[p].op := LOOKUP;
    req[p].flow := f;
    req[p].restart := false;
    if p = 0 then
      start_frame();
      req[p].frame := 0;
      client_frame[p] := 0;
    endif;
    client[p] := WAITING;
    client_flow[p] := f;
  end;
endruleset;

rule "port 0 frame without a flow operation"
  client[0] = IDLE & !req[0].valid & frame_allowed()
==>
begin
  start_frame();
end;

-- Egress may drop a frame of flow a and block the flow with the frame's number. Only flow a
-- restarts.
ruleset p: port_t; op: op_t; syn: boolean; drop: boolean do
  rule "client presents write-back or release"
    op != LOOKUP & (op = WRITEBACK | !syn) & client[p] = OWNER & !req[p].valid
    & !((drop | syn) & client_flow[p] != 0) & !(drop & blk_live)
  ==>
  begin
    req[p].valid := true;
    req[p].op := op;
    req[p].flow := client_flow[p];
    if p = 0 then req[p].frame := client_frame[p]; endif;
    req[p].restart := syn;
    if op = WRITEBACK then
      req[p].blocked := client_blocked[p] & !syn;
      req[p].gen := !client_gen[p];
    endif;
    if drop then
      blk_valid := true;
      blk_live := true;
      blk_frame := client_frame[p];
      blk_creator := true;
      if owner[p].valid then
        found_valid := true;
        found_way := owner[p].way;
      endif;
    endif;
    client[p] := IDLE;
    undefine client_blocked[p];
    undefine client_gen[p];
    undefine client_frame[p];
  end;
endruleset;

ruleset p: port_t do
  rule "client takes response"
    rsp_valid[p]
  ==>
  begin
    if client[p] != WAITING then error "response without a lookup"; endif;
    if rsp_status[p] = HIT | rsp_status[p] = NEW then
      client[p] := OWNER;
      client_blocked[p] := rsp_record[p].blocked;
      client_gen[p] := rsp_record[p].gen;
    else
      client[p] := IDLE;
      undefine client_flow[p];
      undefine client_frame[p];
    endif;
    rsp_valid[p] := false;
    undefine rsp_status[p];
    undefine rsp_record[p];
  end;
endruleset;

-- A clear begins only with no probe in flight and no write pending, and lookups are answered
-- CLEARING until it ends, which the message model covers. Here it takes one step.
rule "clear"
  !stage_valid & !slot[0].valid & !slot[1].valid & !pending_write.valid & !result.valid
  & !result_cycle & !patch.valid
==>
begin
  for w: way_t do
    empty_record(mem[w]);
    empty_record(spec[w]);
  endfor;
  for p: port_t do
    owner[p].valid := false;
    undefine owner[p].way;
    owner[p].block_pending := false;
    blocked_while_owned[p] := false;
  endfor;
  lose_found();
end;

-- one clock of the engine, ready is the sram command port, beat a read word arriving
ruleset ready: boolean; pick: port_t do
  rule "clock"
    !(rsp_valid[0] | rsp_valid[1])
    & (pick = 0 | (req[0].valid & req[1].valid))
  ==>
  var s: slot_t; x: way_t; done: boolean; p: port_t; back: boolean; collecting: boolean;
      next_fresh: boolean; next_status: status_t; next_way: way_t; changed: boolean;
      patching: boolean; resulting: boolean;
  begin
    collecting := (slot[0].valid & slot[0].beats < BEATS) | (slot[1].valid & slot[1].beats < BEATS);
    patching := patch.valid;
    resulting := result_cycle;
    result_cycle := false;

    -- compare of the head as the registers hold it in this clock
    next_fresh := slot[0].valid & slot[0].beats = BEATS & !patching;
    if next_fresh then
      decide(slot[0].buf, slot[0].flow, next_status, next_way);
    else
      undefine next_status;
      undefine next_way;
    endif;

    done := false;
    changed := false;

    -- decision from the clock before goes to the pending write
    if result.valid then
      pending_write := result;
      result.valid := false;
      undefine result.way;
      undefine result.data;
    endif;

    -- write-back patch from the clock before
    if patching then
      patch_slots(patch.way, patch.data);
      patch.valid := false;
      undefine patch.way;
      undefine patch.data;
    endif;

    -- pending write
    if !done & pending_write.valid & ready then
      mem[pending_write.way] := pending_write.data;
      pending_write.valid := false;
      undefine pending_write.way;
      undefine pending_write.data;
      done := true;
    endif;

    -- decision of the oldest probe, a clock after its compare and any table change
    if !done & cmp_fresh & !table_changed & !pending_write.valid & !resulting then
      serve_probe(0);
      changed := true;
      done := true;
    endif;

    -- write-back or release, the lower port first unless pick selects port 1
    if !done then
      for q: port_t do
        p := (q + pick) % PORTS;
        if !done & req[p].valid & req[p].op != LOOKUP & !inflight[p]
           & !pending_write.valid & !resulting
           & (ready | req[p].op = RELEASE | !owner[p].valid) then
          serve_release(p);
          changed := true;
          done := true;
        endif;
      endfor;
    endif;

    -- staged probe issues its read unless the bucket is in flight
    if !done & stage_valid & ready & !bucket_busy() then
      s := free_slot();
      slot[s].valid := true;
      slot[s].block := stage_block;
      if !isundefined(stage_frame) then slot[s].frame := stage_frame; endif;
      slot[s].port := stage_port;
      slot[s].flow := stage_flow;
      slot[s].beats := 0;
      for w: way_t do
        empty_record(slot[s].buf[w]);
        slot[s].patched[w] := false;
        slot[s].sram[w] := mem[w];
      endfor;
      stage_valid := false;
      undefine stage_block;
      undefine stage_frame;
      undefine stage_port;
      undefine stage_flow;
      done := true;
    endif;

    -- a lookup or block enters the stage, never ahead of a waiting release
    if !done & !stage_valid & !release_waiting() then
      for q: port_t do
        p := (q + pick) % PORTS;
        if !done & req[p].valid & req[p].op = LOOKUP & !inflight[p] then
          for o: port_t do
            if o != p & req[o].valid & req[o].op != LOOKUP & !inflight[o] then
              error "lookup taken ahead of a waiting write-back or release";
            endif;
          endfor;
          stage_valid := true;
          stage_block := false;
          if p = 0 then stage_frame := req[p].frame; else undefine stage_frame; endif;
          stage_port := p;
          stage_flow := req[p].flow;
          inflight[p] := true;
          take_request(p);
          done := true;
        endif;
      endfor;
      if !done & blk_valid then
        stage_valid := true;
        stage_block := true;
        stage_frame := blk_frame;
        stage_port := 0;
        stage_flow := 0;
        blk_valid := false;
        done := true;
      endif;
    endif;

    cmp_fresh := next_fresh;
    if next_fresh then
      cmp_status := next_status;
      if next_status != REFUSED then
        cmp_way := next_way;
      else
        undefine cmp_way;
      endif;
    else
      undefine cmp_status;
      undefine cmp_way;
    endif;
    table_changed := changed;

    -- read word into the oldest slot still collecting, a patch in the same clock wins
    if collecting then
      s := receiving_slot();
      x := slot[s].beats / 2;
      if !slot[s].patched[x] then
        if slot[s].beats % 2 = 0 then
          back := slot[s].buf[x].back_gen;
          slot[s].buf[x] := slot[s].sram[x];
          slot[s].buf[x].back_gen := back;
        else
          slot[s].buf[x].back_gen := slot[s].sram[x].back_gen;
        endif;
      endif;
      slot[s].beats := slot[s].beats + 1;
      if slot[s].beats = BEATS then
        undefine slot[s].sram;
      endif;
    endif;
  end;
endruleset;

-- checks
invariant "one owner per record"
  forall p: port_t do forall q: port_t do
    (p != q & owner[p].valid & owner[q].valid) -> owner[p].way != owner[q].way
  endforall endforall;

invariant "owned record kept"
  forall p: port_t do
    owner[p].valid ->
      (spec[owner[p].way].valid & spec[owner[p].way].flow = client_flow[p]
       & flow_port(client_flow[p]) = p)
  endforall;

invariant "sram holds the reference table"
    forall w: way_t do
      (pending_write.valid & pending_write.way = w) | (result.valid & result.way = w)
      | mem[w] = spec[w]
    endforall;

invariant "decided write holds the reference record"
  (pending_write.valid -> pending_write.data = spec[pending_write.way])
  & (result.valid -> result.data = spec[result.way]);

invariant "busy is never answered"
  forall p: port_t do rsp_valid[p] -> rsp_status[p] != BUSY endforall;

invariant "one probe per bucket in flight"
  !(slot[0].valid & slot[1].valid);

invariant "found record kept"
  found_valid -> (blk_live & spec[found_way].valid & spec[found_way].flow = 0);

liveness "port 0 served" !req[0].valid;
liveness "port 1 served" !req[1].valid;
liveness "block served" !blk_valid;
