-- table commit, message level
--
-- The parent word sits in one clock domain and the chunk it points to in
-- another (bank A and bank B, or the top level and bank A; the two
-- placements behave alike at this level). Each domain answers the host
-- through its own four-phase handshake.

const
  -- 0 is the design; the others plant one fault each (model/faults.txt)
  FAULT : 0;
  MAX_RESETS : 1;

  -- host queue holds the ops of one change in this order
  OP_WORD0 : 0;
  OP_WORD1 : 1;
  OP_COMMIT : 2;
  OP_DRAIN : 3;

type
  role_t : enum { PARENT_DOM, CHUNK_DOM };
  version_t : 0..3;
  slot_t : 0..1;
  word_t : 0..1;
  port_t : 0..1;
  lookup_t : scalarset(2);
  queue_t : 0..4;
  op_t : 0..3;

  chunk_state_t : enum { FREE, BUILDING, LIVE, STALE };
  host_pc_t : enum { H_START, H_PUSH, H_WAIT_LOOKUP_DRAIN, H_CHECK, H_WAIT_RETIRE_DRAIN };
  lookup_state_t : enum { L_IDLE, L_PARENT, L_CHILD, L_DONE };

  to_target_t : enum { M_NONE, M_REQ, M_RELEASE };
  to_host_t : enum { M_IDLE, M_DONE, M_ACK_LOW };
  target_hs_t : enum { T_IDLE, T_ACKED };
  host_hs_t : enum { X_IDLE, X_WAIT_DONE, X_WAIT_LOW };

  lookup_r : record
    state : lookup_state_t;
    port : port_t;
    parent_seen : version_t;
    word : word_t;
    forwarded : boolean;
    forward_iif : port_t;
    in_lookup_drain : boolean;
    in_retire_drain : boolean;
  end;

var
  -- memories
  parent : version_t;
  chunk : array [slot_t] of array [word_t] of version_t;
  chunk_state : array [slot_t] of chunk_state_t;

  -- host software
  host_pc : host_pc_t;
  live_version : version_t;
  build_version : version_t;
  pushed : queue_t;

  -- table-access queue in mfib_host
  head : queue_t;
  abort_flag : boolean;
  access_role : role_t;
  access_op : op_t;
  access_hs : host_hs_t;

  -- handshake channels
  to_target : array [role_t] of to_target_t;
  to_host : array [role_t] of to_host_t;
  target_hs : array [role_t] of target_hs_t;
  target_aborted : array [role_t] of boolean;

  -- drain
  lookup_drain_done : boolean;
  retire_drain_done : boolean;
  lookup_drain_busy : boolean;
  retire_drain_busy : boolean;
  drain_queued : boolean;

  in_reset : array [role_t] of boolean;
  resets : 0..MAX_RESETS;

  lookups : array [lookup_t] of lookup_r;

-- entry contents by version: every change moves the incoming port, first
-- with drop set, then forwarding
function entry_iif(v : version_t) : port_t;
begin
  return ((v + 1) / 2) % 2;
end;

function entry_drop(v : version_t) : boolean;
begin
  return v % 2 = 1;
end;

function op_role(op : op_t) : role_t;
begin
  if op = OP_COMMIT then
    return PARENT_DOM;
  end;
  return CHUNK_DOM;
end;

function any_reset() : boolean;
begin
  return exists r : role_t do in_reset[r] end;
end;

procedure clear_lookup(l : lookup_t);
begin
  lookups[l].state := L_IDLE;
  undefine lookups[l].port;
  undefine lookups[l].parent_seen;
  undefine lookups[l].word;
  undefine lookups[l].forwarded;
  undefine lookups[l].forward_iif;
  lookups[l].in_lookup_drain := false;
  lookups[l].in_retire_drain := false;
end;

startstate "one live chunk"
  parent := 0;
  for w : word_t do
    chunk[0][w] := 0;
    undefine chunk[1][w];
  end;
  chunk_state[0] := LIVE;
  chunk_state[1] := FREE;

  host_pc := H_START;
  live_version := 0;
  undefine build_version;
  pushed := 0;

  head := 0;
  abort_flag := false;
  undefine access_role;
  undefine access_op;
  access_hs := X_IDLE;

  for r : role_t do
    to_target[r] := M_NONE;
    to_host[r] := M_IDLE;
    target_hs[r] := T_IDLE;
    undefine target_aborted[r];
    in_reset[r] := false;
  end;

  lookup_drain_done := true;
  retire_drain_done := true;
  lookup_drain_busy := false;
  retire_drain_busy := false;
  drain_queued := false;
  resets := 0;

  for l : lookup_t do
    clear_lookup(l);
  end;
end;

-- host software

rule "host starts a change"
  host_pc = H_START & head = pushed
==>
begin
  build_version := (live_version + 1) % 4;
  assert chunk_state[build_version % 2] = FREE "chunk reused before it was freed";
  chunk_state[build_version % 2] := BUILDING;
  pushed := 0;
  head := 0;
  host_pc := H_PUSH;
end;

rule "host pushes the next op"
  host_pc = H_PUSH & pushed < 4
==>
begin
  -- status reads zero from the DRAIN_CTRL write, not from the snapshot
  if pushed = 3 & FAULT != 3 then
    lookup_drain_done := false;
    retire_drain_done := false;
    drain_queued := true;
  end;
  pushed := pushed + 1;
end;

rule "host waits for the lookup drain"
  host_pc = H_PUSH & pushed = 4
==>
begin
  host_pc := H_WAIT_LOOKUP_DRAIN;
end;

-- fault 5: the host clears the abort flag as soon as it sees it
rule "host clears abort early"
  FAULT = 5 & host_pc = H_WAIT_LOOKUP_DRAIN & abort_flag
==>
begin
  abort_flag := false;
end;

rule "lookup drain seen"
  host_pc = H_WAIT_LOOKUP_DRAIN &
  (lookup_drain_done | (FAULT = 1 & head = 4))
==>
begin
  host_pc := H_CHECK;
end;

rule "host reads the abort flag"
  host_pc = H_CHECK
==>
begin
  if abort_flag & FAULT != 6 then
    cover "aborted change rebuilt" true;
    -- rebuild the same chunk; the queue is empty because the drain ran
    assert head = pushed "abort cleared with accesses still queued";
    abort_flag := false;
    pushed := 0;
    head := 0;
    host_pc := H_PUSH;
  else
    chunk_state[live_version % 2] := FREE;
    undefine chunk[live_version % 2];
    live_version := build_version;
    undefine build_version;
    if entry_drop(live_version) then
      host_pc := H_WAIT_RETIRE_DRAIN;
    else
      host_pc := H_START;
    end;
  end;
end;

rule "retirement drain seen"
  host_pc = H_WAIT_RETIRE_DRAIN & (retire_drain_done | FAULT = 4)
==>
begin
  cover "forwarding committed after a retirement wait" true;
  host_pc := H_START;
end;

-- table-access queue

rule "queue issues the head access"
  head < pushed & head < 3 & access_hs = X_IDLE
==>
begin
  access_op := head;
  if abort_flag & FAULT != 2 then
    -- discarded and reported aborted
    head := head + 1;
    undefine access_op;
  else
    access_role := op_role(access_op);
    assert to_target[access_role] = M_NONE "request channel busy";
    to_target[access_role] := M_REQ;
    access_hs := X_WAIT_DONE;
  end;
end;

rule "queue starts the drain"
  head = 3 & pushed = 4 & access_hs = X_IDLE
==>
begin
  head := 4;
  drain_queued := false;
  if FAULT = 3 then
    lookup_drain_done := false;
    retire_drain_done := false;
  end;
  for l : lookup_t do
    lookups[l].in_lookup_drain :=
      lookups[l].state = L_PARENT | lookups[l].state = L_CHILD;
    lookups[l].in_retire_drain := lookups[l].state != L_IDLE;
  end;
  lookup_drain_busy := true;
  retire_drain_busy := true;
end;

ruleset r : role_t do

  rule "host side receives"
    to_host[r] != M_IDLE
  ==>
  begin
    if to_host[r] = M_DONE & access_hs = X_WAIT_DONE & access_role = r then
      if target_aborted[r] then
        abort_flag := true;
      end;
      head := head + 1;
      to_host[r] := M_IDLE;
      to_target[r] := M_RELEASE;
      access_hs := X_WAIT_LOW;
    elsif to_host[r] = M_ACK_LOW & access_hs = X_WAIT_LOW & access_role = r then
      to_host[r] := M_IDLE;
      access_hs := X_IDLE;
      undefine access_role;
      undefine access_op;
    else
      error "host side: unexpected message";
    end;
  end;

  rule "target receives"
    to_target[r] != M_NONE & to_host[r] = M_IDLE
  ==>
  var s : slot_t;
  begin
    if FAULT = 8 & to_target[r] = M_REQ & in_reset[r] then
      to_target[r] := M_NONE;
    elsif to_target[r] = M_REQ & target_hs[r] = T_IDLE then
      target_aborted[r] := in_reset[r];
      if !in_reset[r] then
        s := build_version % 2;
        switch access_op
        case OP_WORD0, OP_WORD1:
          assert chunk_state[s] = BUILDING "host writes a chunk that lookups can reach";
          chunk[s][access_op] := build_version;
        case OP_COMMIT:
          assert forall w : word_t do
              !isundefined(chunk[s][w]) & chunk[s][w] = build_version
            end "commit publishes an incomplete chunk";
          parent := build_version;
          chunk_state[s] := LIVE;
          chunk_state[1 - s] := STALE;
        end;
      end;
      to_target[r] := M_NONE;
      to_host[r] := M_DONE;
      target_hs[r] := T_ACKED;
    elsif to_target[r] = M_RELEASE & target_hs[r] = T_ACKED then
      to_target[r] := M_NONE;
      to_host[r] := M_ACK_LOW;
      target_hs[r] := T_IDLE;
      undefine target_aborted[r];
    else
      error "target: unexpected message";
    end;
  end;

  -- a reset ends every lookup in flight; the handshake side keeps running
  rule "domain reset starts"
    !any_reset() & resets < MAX_RESETS
  ==>
  begin
    in_reset[r] := true;
    resets := resets + 1;
    if FAULT = 7 & target_hs[r] = T_ACKED then
      target_hs[r] := T_IDLE;
    end;
    for l : lookup_t do
      if lookups[l].state = L_PARENT | lookups[l].state = L_CHILD then
        lookups[l].state := L_DONE;
        undefine lookups[l].parent_seen;
        undefine lookups[l].word;
        lookups[l].forwarded := false;
        lookups[l].in_lookup_drain := false;
      end;
    end;
  end;

  rule "domain reset ends"
    in_reset[r]
  ==>
  begin
    in_reset[r] := false;
  end;

end;

-- drains

-- a drain still running when DRAIN_CTRL is written again must not set the
-- status, or the host sees the old snapshot complete
rule "lookup drain completes"
  lookup_drain_busy & (!drain_queued | FAULT = 9) & !exists l : lookup_t do lookups[l].in_lookup_drain end
==>
begin
  lookup_drain_busy := false;
  lookup_drain_done := true;
end;

rule "retirement drain completes"
  retire_drain_busy & (!drain_queued | FAULT = 9) & !exists l : lookup_t do lookups[l].in_retire_drain end
==>
begin
  retire_drain_busy := false;
  retire_drain_done := true;
end;

-- lookups

ruleset l : lookup_t; p : port_t do
  rule "frame arrives"
    lookups[l].state = L_IDLE & !any_reset()
  ==>
  begin
    lookups[l].state := L_PARENT;
    lookups[l].port := p;
  end;
end;

ruleset l : lookup_t; w : word_t do
  rule "lookup reads the parent"
    lookups[l].state = L_PARENT & !in_reset[PARENT_DOM]
  ==>
  begin
    lookups[l].parent_seen := parent;
    lookups[l].word := w;
    lookups[l].state := L_CHILD;
  end;
end;

ruleset l : lookup_t do

  rule "lookup reads the child"
    lookups[l].state = L_CHILD & !in_reset[CHUNK_DOM]
  ==>
  var v : version_t;
  begin
    v := lookups[l].parent_seen;
    assert chunk_state[v % 2] = LIVE | chunk_state[v % 2] = STALE
      "lookup reads a freed or unbuilt chunk";
    assert !isundefined(chunk[v % 2][lookups[l].word]) &
      chunk[v % 2][lookups[l].word] = v "lookup reads a half-written or reused chunk";
    cover "lookup reads the old chunk after the commit" chunk_state[v % 2] = STALE;
    lookups[l].forwarded := !entry_drop(v) & entry_iif(v) = lookups[l].port;
    if lookups[l].forwarded then
      lookups[l].forward_iif := entry_iif(v);
    end;
    undefine lookups[l].parent_seen;
    undefine lookups[l].word;
    lookups[l].in_lookup_drain := false;
    lookups[l].state := L_DONE;
  end;

  -- frames of different ports retire in any order
  rule "frame retires"
    lookups[l].state = L_DONE
  ==>
  begin
    clear_lookup(l);
  end;

end;

-- checks

invariant "one access in flight"
  (forall r : role_t do
     (to_target[r] = M_NONE & to_host[r] = M_IDLE & target_hs[r] = T_IDLE) |
     (access_hs != X_IDLE & access_role = r)
   end);

invariant "frames of one (S,G) forwarded from two ports at once"
  !exists a : lookup_t do exists b : lookup_t do
     lookups[a].state = L_DONE & lookups[b].state = L_DONE &
     lookups[a].forwarded & lookups[b].forwarded &
     lookups[a].forward_iif != lookups[b].forward_iif
   end end;

invariant "parent points at a live chunk"
  chunk_state[parent % 2] = LIVE & chunk[parent % 2][0] = parent &
  chunk[parent % 2][1] = parent;

liveness "host completes changes"
  host_pc = H_START;

ruleset l : lookup_t do
  liveness "every frame retires"
    lookups[l].state = L_IDLE;
end;
