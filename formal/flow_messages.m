const
  PORTS: 2;
  FLOWS: 3;
  WAYS: 2;
  EPOCHS: 4;

  -- Frame numbers run modulo 8 with a window of 4, and at most 3 frames of port 0 start
  -- while a block waits, where the design has 256, 128 and 124. A record that a later frame
  -- installs or restarts is then FRAMES - SPAN or more behind the block, and one that it
  -- moves up is WINDOW - SPAN or more, so SPAN <= WINDOW < FRAMES - SPAN is all that the
  -- rules need, and it holds in both.
  FRAMES: 8;
  WINDOW: 4;
  SPAN: 3;

type
  port_t: 0..PORTS-1;
  flow_t: 0..FLOWS-1;
  way_t: 0..WAYS-1;
  epoch_t: 0..EPOCHS-1;
  frame_t: 0..FRAMES-1;
  status_t: enum {HIT, NEW, BUSY, REFUSED, CLEARING};
  op_t: enum {LOOKUP, WRITEBACK, RELEASE};
  client_state_t: enum {IDLE, WAITING, OWNER};
  entry_state_t: enum {FREE, OWNS, ORPHAN};

  -- only flow a is blocked, so only its records and frames carry a stamp or a number
  record_t: record
    valid: boolean;
    flow: flow_t;
    age: epoch_t;
    blocked: boolean;
    stamp: frame_t;
  end;

  request_t: record
    full: boolean;
    op: op_t;
    flow: flow_t;
    frame: frame_t;
    blocked: boolean;
    restart: boolean;
  end;

  response_t: record
    full: boolean;
    status: status_t;
    way: way_t;
    blocked: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    way: way_t;
    stamp: frame_t;
    block_pending: boolean;
  end;

  client_t: record
    state: client_state_t;
    flow: flow_t;
    frame: frame_t;
    blocked: boolean;
  end;

  -- creator is set until the write-back of the dropped frame is served
  block_t: record
    full: boolean;
    flow: flow_t;
    frame: frame_t;
    creator: boolean;
  end;

var
  bucket: array[way_t] of record_t;
  epoch: epoch_t;
  clearing: boolean;
  owner: array[port_t] of entry_t;
  req: array[port_t] of request_t;
  rsp: array[port_t] of response_t;
  client: array[port_t] of client_t;
  blk: block_t;
  clear_pending: boolean;
  blocked_while_owned: array[port_t] of boolean;

  -- The way of the record that the block's frame found, or that its SYN write-back started.
  -- It is dropped when that record is evicted, cleared or restarted by another frame.
  found_valid: boolean;
  found_way: way_t;

function flow_port(f: flow_t): port_t;
begin
  if f = 1 then return 1; else return 0; endif;
end;

function client_flow(p: port_t): flow_t;
begin
  if client[p].state != IDLE then return client[p].flow; else return req[p].flow; endif;
end;

function owned(w: way_t): boolean;
begin
  for p: port_t do
    if owner[p].state = OWNS & owner[p].way = w then return true; endif;
  endfor;
  return false;
end;

function elapsed(w: way_t): epoch_t;
begin
  return (epoch + EPOCHS - bucket[w].age) % EPOCHS;
end;

function release_pending(): boolean;
begin
  for p: port_t do
    if req[p].full & req[p].op != LOOKUP then return true; endif;
  endfor;
  return false;
end;

procedure clear_record(w: way_t);
begin
  bucket[w].valid := false;
  undefine bucket[w].flow;
  undefine bucket[w].age;
  bucket[w].blocked := false;
  undefine bucket[w].stamp;
end;

procedure lose_found();
begin
  found_valid := false;
  undefine found_way;
end;

procedure empty_block();
begin
  blk.full := false;
  undefine blk.flow;
  undefine blk.frame;
  blk.creator := false;
  lose_found();
end;

function behind(frame: frame_t; stamp: frame_t): frame_t;
begin
  return (frame + FRAMES - stamp) % FRAMES;
end;

-- Frame numbers of port 0 are kept relative to its latest frame, which is always 0, so
-- that states differing only by an offset are one state. A new frame moves the others back.
procedure start_frame();
begin
  for w: way_t do
    if !isundefined(bucket[w].stamp) then
      bucket[w].stamp := (bucket[w].stamp + FRAMES - 1) % FRAMES;
    endif;
  endfor;
  if blk.full then
    blk.frame := (blk.frame + FRAMES - 1) % FRAMES;
  endif;
end;

-- a new frame of port 0 at most SPAN frames after the waiting block's frame
function frame_allowed(): boolean;
begin
  return !blk.full | (1 + FRAMES - blk.frame) % FRAMES <= SPAN;
end;

procedure answer(p: port_t; s: status_t; w: way_t);
begin
  rsp[p].full := true;
  rsp[p].status := s;
  if s = HIT | s = NEW then
    rsp[p].way := w;
    rsp[p].blocked := bucket[w].blocked;
  else
    undefine rsp[p].way;
    undefine rsp[p].blocked;
  endif;
end;

-- lookup service
procedure serve_lookup(p: port_t);
var f: flow_t; hit: boolean; hw: way_t; victim: boolean; vw: way_t;
begin
  f := req[p].flow;
  if owner[p].state != FREE then
    error "lookup before the write-back or release of the port";
  endif;

  if clearing then
    answer(p, CLEARING, 0);
  else
    hit := false;
    for w: way_t do
      if bucket[w].valid & bucket[w].flow = f then hit := true; hw := w; endif;
    endfor;

    if hit then
      if owned(hw) then
        answer(p, BUSY, 0);
      else
        bucket[hw].age := epoch;
        if f = 0 then
          if behind(req[p].frame, bucket[hw].stamp) > WINDOW then
            bucket[hw].stamp := (req[p].frame + FRAMES - WINDOW) % FRAMES;
          endif;
          owner[p].stamp := bucket[hw].stamp;
        endif;
        owner[p].state := OWNS;
        owner[p].way := hw;
        owner[p].block_pending := false;
        answer(p, HIT, hw);
      endif;
    else
      -- victim, invalid first, otherwise older, tie way 0
      victim := false;
      for w: way_t do
        if !victim & !owned(w) & !bucket[w].valid then victim := true; vw := w; endif;
      endfor;
      if !victim then
        for w: way_t do
          if !owned(w) then
            if !victim then
              victim := true; vw := w;
            elsif elapsed(w) > elapsed(vw) then
              vw := w;
            endif;
          endif;
        endfor;
      endif;

      if victim then
        if found_valid & found_way = vw then
          lose_found();
        endif;
        bucket[vw].valid := true;
        bucket[vw].flow := f;
        bucket[vw].age := epoch;
        bucket[vw].blocked := false;
        if f = 0 then
          bucket[vw].stamp := req[p].frame;
          owner[p].stamp := req[p].frame;
        else
          undefine bucket[vw].stamp;
        endif;
        owner[p].state := OWNS;
        owner[p].way := vw;
        owner[p].block_pending := false;
        answer(p, NEW, vw);
      else
        answer(p, REFUSED, 0);
      endif;
    endif;
  endif;

  epoch := (epoch + 1) % EPOCHS;
end;

procedure serve_release(p: port_t);
var w: way_t;
begin
  if owner[p].state = FREE then
    error "write-back or release without ownership";
  endif;

  if owner[p].state = OWNS then
    w := owner[p].way;
    if req[p].op = WRITEBACK then
      bucket[w].blocked := req[p].blocked | (owner[p].block_pending & !req[p].restart);
      if req[p].flow = 0 & req[p].restart then
        bucket[w].stamp := req[p].frame;
      elsif req[p].flow = 0 then
        bucket[w].stamp := owner[p].stamp;
      endif;
    endif;
    if blocked_while_owned[p] & !req[p].restart & !bucket[w].blocked then
      error "block lost to a write-back";
    endif;
    if req[p].op = WRITEBACK & req[p].restart & bucket[w].blocked then
      error "restarted connection blocked";
    endif;
  endif;

  if blk.full & blk.creator & flow_port(blk.flow) = p then
    blk.creator := false;
  elsif found_valid & owner[p].state = OWNS & owner[p].way = found_way
        & req[p].op = WRITEBACK & req[p].restart then
    lose_found();
  endif;

  owner[p].state := FREE;
  undefine owner[p].way;
  undefine owner[p].stamp;
  owner[p].block_pending := false;
  blocked_while_owned[p] := false;
end;

startstate
begin
  for w: way_t do clear_record(w); endfor;
  epoch := 0;
  clearing := false;
  clear_pending := false;
  empty_block();
  for p: port_t do
    owner[p].state := FREE;
    undefine owner[p].way;
    undefine owner[p].stamp;
    owner[p].block_pending := false;
    blocked_while_owned[p] := false;
    req[p].full := false;
    undefine req[p].op;
    undefine req[p].flow;
    undefine req[p].frame;
    undefine req[p].blocked;
    undefine req[p].restart;
    rsp[p].full := false;
    undefine rsp[p].status;
    undefine rsp[p].way;
    undefine rsp[p].blocked;
    client[p].state := IDLE;
    undefine client[p].flow;
    undefine client[p].frame;
    undefine client[p].blocked;
  endfor;
end;

-- flow clients
ruleset p: port_t; f: flow_t do
  rule "client sends lookup"
    flow_port(f) = p & client[p].state = IDLE & !req[p].full & (p != 0 | frame_allowed())
  ==>
  begin
    req[p].full := true;
    req[p].op := LOOKUP;
    req[p].flow := f;
    req[p].blocked := false;
    req[p].restart := false;
    if p = 0 then
      start_frame();
      req[p].frame := 0;
      client[p].frame := 0;
    endif;
    client[p].flow := f;
    client[p].state := WAITING;
  end;
endruleset;

-- a frame that makes no flow operation still takes a number
rule "port 0 frame without a flow operation"
  client[0].state = IDLE & !req[0].full & frame_allowed()
==>
begin
  start_frame();
end;

-- Egress may drop a frame of flow a and block the flow with the frame's number.
ruleset p: port_t; op: op_t; syn: boolean; drop: boolean do
  rule "client sends write-back or release"
    op != LOOKUP & (op = WRITEBACK | !syn) & client[p].state = OWNER & !req[p].full
    & !(drop & (blk.full | client[p].flow != 0))
  ==>
  begin
    req[p].full := true;
    req[p].op := op;
    req[p].flow := client[p].flow;
    if p = 0 then req[p].frame := client[p].frame; endif;
    req[p].blocked := client[p].blocked & !syn;
    req[p].restart := syn;
    if drop then
      blk.full := true;
      blk.flow := client[p].flow;
      blk.frame := client[p].frame;
      blk.creator := true;
      if owner[p].state = OWNS then
        found_valid := true;
        found_way := owner[p].way;
      endif;
    endif;
    undefine client[p].blocked;
    undefine client[p].frame;
    client[p].state := IDLE;
    undefine client[p].flow;
  end;
endruleset;

ruleset p: port_t do
  rule "client takes response"
    rsp[p].full
  ==>
  begin
    if client[p].state != WAITING then
      error "response without a lookup";
    endif;
    if rsp[p].status = HIT | rsp[p].status = NEW then
      client[p].state := OWNER;
      client[p].blocked := rsp[p].blocked;
    else
      client[p].state := IDLE;
      undefine client[p].flow;
      undefine client[p].frame;
    endif;
    rsp[p].full := false;
    undefine rsp[p].status;
    undefine rsp[p].way;
    undefine rsp[p].blocked;
  end;
endruleset;

rule "host starts clear"
  !clear_pending & !clearing
==>
begin
  clear_pending := true;
end;

-- engine, write-backs and releases ahead of lookups
ruleset p: port_t do
  rule "engine serves write-back or release"
    req[p].full & req[p].op != LOOKUP
  ==>
  begin
    serve_release(p);
    req[p].full := false;
    undefine req[p].op;
    undefine req[p].flow;
    undefine req[p].frame;
    undefine req[p].blocked;
    undefine req[p].restart;
  end;

  rule "engine serves lookup"
    req[p].full & req[p].op = LOOKUP & !rsp[p].full & !release_pending()
  ==>
  begin
    serve_lookup(p);
    req[p].full := false;
    undefine req[p].op;
    undefine req[p].flow;
    undefine req[p].frame;
    undefine req[p].blocked;
    undefine req[p].restart;
  end;
endruleset;

rule "engine serves block"
  blk.full
==>
var applied: boolean;
begin
  applied := false;
  if !clearing then
    for w: way_t do
      if bucket[w].valid & bucket[w].flow = blk.flow
         & behind(blk.frame, bucket[w].stamp) <= WINDOW then
        applied := true;
        if !(found_valid & found_way = w) then
          error "block reached a record that its frame did not find";
        endif;
        bucket[w].blocked := true;
        for p: port_t do
          if owner[p].state = OWNS & owner[p].way = w then
            owner[p].block_pending := true;
          endif;
        endfor;
      endif;
    endfor;
    if found_valid then
      for p: port_t do
        if owner[p].state = OWNS & owner[p].way = found_way then
          blocked_while_owned[p] := true;
        endif;
      endfor;
    endif;
    if !applied & found_valid then
      error "block of the found record lost";
    endif;
  endif;
  empty_block();
end;

rule "engine begins clear"
  clear_pending & !clearing
==>
begin
  clear_pending := false;
  clearing := true;
  lose_found();
  for w: way_t do clear_record(w); endfor;
  for p: port_t do
    if owner[p].state = OWNS then
      owner[p].state := ORPHAN;
      undefine owner[p].way;
      owner[p].block_pending := false;
    endif;
  endfor;
end;

rule "engine ends clear"
  clearing
==>
begin
  clearing := false;
end;

-- checks
invariant "one owner per record"
  forall p: port_t do forall q: port_t do
    (p != q & owner[p].state = OWNS & owner[q].state = OWNS) -> owner[p].way != owner[q].way
  endforall endforall;

invariant "owned record kept"
  forall p: port_t do
    owner[p].state = OWNS ->
      (bucket[owner[p].way].valid
       & bucket[owner[p].way].flow = client_flow(p)
       & flow_port(bucket[owner[p].way].flow) = p)
  endforall;

invariant "engine and client agree on ownership"
  forall p: port_t do
    (owner[p].state != FREE) ->
      (client[p].state = OWNER | (req[p].full & req[p].op != LOOKUP)
       | (client[p].state = WAITING & rsp[p].full & (rsp[p].status = HIT | rsp[p].status = NEW)))
  endforall;

invariant "busy is never answered"
  forall p: port_t do rsp[p].full -> rsp[p].status != BUSY endforall;

invariant "one record per key"
  bucket[0].valid & bucket[1].valid -> bucket[0].flow != bucket[1].flow;

invariant "found record kept"
  found_valid -> (blk.full & bucket[found_way].valid & bucket[found_way].flow = blk.flow);

liveness "port 0 served" !req[0].full;
liveness "port 1 served" !req[1].full;
liveness "clear ends" !clearing & !clear_pending;
