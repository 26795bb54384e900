-- table commit, cycle level: one engine, one SRAM controller
--
-- Each rule "engine cycle" or "sram cycle" is one edge of clk_lookup or
-- clk_sram. The two clocks are unrelated, so their edges interleave freely.
-- A lookup reads its parent word (top-level EBR or SRAM, chosen at the
-- start) and then one word of the chunk it points to.

const
  -- 0 is the design; the others plant one fault each (model/faults.txt)
  FAULT : 0;
  CONTEXTS : 2;
  CREDITS : 2;
  REQ_DEPTH : 2;
  STAGES : 3;
  MAX_ENGINE_RESETS : 1;
  MAX_SRAM_RESETS : 1;

  ADDR_PARENT : 2;

type
  ctx_t : 0..CONTEXTS-1;
  credit_t : 0..CREDITS;
  req_count_t : 0..REQ_DEPTH;
  stage_t : 0..STAGES-1;
  epoch_t : 0..3;
  version_t : 0..3;
  slot_t : 0..1;
  -- SRAM words: chunk slots 0 and 1, parent word 2
  addr_t : 0..2;

  placement_t : enum { PARENT_IN_TOP, PARENT_IN_SRAM };
  chunk_state_t : enum { FREE, BUILDING, LIVE, STALE };
  ctx_state_t : enum { C_FREE, C_TOP_READ, C_ISSUE_PARENT, C_WAIT_PARENT,
                       C_ISSUE_CHILD, C_WAIT_CHILD };
  host_pc_t : enum { H_START, H_WRITE_CHUNK, H_COMMIT, H_DRAIN, H_CHECK };
  host_target_t : enum { T_NONE, T_SRAM, T_TOP };
  host_op_t : enum { OP_CHUNK, OP_PARENT };

  -- ghost: the lookup a read belongs to
  instance_t : 0..1;

  request_r : record
    epoch : epoch_t;
    ctx : ctx_t;
    addr : addr_t;
    instance : instance_t;
  end;

  return_r : record
    valid : boolean;
    epoch : epoch_t;
    ctx : ctx_t;
    data : version_t;
    instance : instance_t;
  end;

  context_r : record
    state : ctx_state_t;
    parent_seen : version_t;
    instance : instance_t;
    in_drain : boolean;
  end;

var
  placement : placement_t;

  -- memories
  top_word : version_t;
  sram : array [addr_t] of version_t;
  chunk_state : array [slot_t] of chunk_state_t;

  -- engine
  contexts : array [ctx_t] of context_r;
  epoch : epoch_t;
  credits : credit_t;
  recovering : boolean;
  engine_in_reset : boolean;
  engine_resets : 0..MAX_ENGINE_RESETS;

  -- crossings; each flushes both ends on a reset of either side
  request_fifo : array [0..REQ_DEPTH-1] of request_r;
  request_count : req_count_t;
  return_fifo : array [0..CREDITS-1] of return_r;
  return_count : credit_t;
  fifos_running : boolean;

  -- sram controller
  stages : array [stage_t] of return_r;
  last_was_write : boolean;
  sram_in_reset : boolean;
  sram_resets : 0..MAX_SRAM_RESETS;

  -- host
  host_pc : host_pc_t;
  live_version : version_t;
  build_version : version_t;
  host_target : host_target_t;
  host_op : host_op_t;
  host_done : boolean;
  abort_flag : boolean;
  drain_busy : boolean;

function parent_version() : version_t;
begin
  if placement = PARENT_IN_TOP then
    return top_word;
  end;
  return sram[ADDR_PARENT];
end;

procedure free_context(c : ctx_t);
begin
  contexts[c].state := C_FREE;
  undefine contexts[c].parent_seen;
  contexts[c].in_drain := false;
end;

procedure clear_return(var r : return_r);
begin
  r.valid := false;
  undefine r.epoch;
  undefine r.ctx;
  undefine r.data;
  undefine r.instance;
end;

procedure flush_fifos();
begin
  for i : 0..REQ_DEPTH-1 do
    undefine request_fifo[i];
  end;
  request_count := 0;
  for i : 0..CREDITS-1 do
    undefine return_fifo[i];
  end;
  return_count := 0;
  fifos_running := false;
end;

-- every lookup in flight ends with ABORT; the epoch moves on so that
-- returns already in the pipeline are discarded
procedure abort_lookups();
begin
  for c : ctx_t do
    free_context(c);
  end;
  epoch := (epoch + 1) % 4;
  if FAULT != 4 then
    credits := 0;
    recovering := true;
  end;
end;

function read_in_flight() : boolean;
begin
  return exists s : stage_t do stages[s].valid end;
end;

function waiting_to_issue() : boolean;
begin
  return exists c : ctx_t do
    contexts[c].state = C_ISSUE_PARENT | contexts[c].state = C_ISSUE_CHILD
  end;
end;

function pipeline_empty() : boolean;
begin
  return request_count = 0 & return_count = 0 & !read_in_flight();
end;

ruleset p : placement_t do
  startstate "tables built"
    placement := p;
    top_word := 0;
    sram[0] := 0;
    undefine sram[1];
    sram[ADDR_PARENT] := 0;
    if p = PARENT_IN_TOP then
      undefine sram[ADDR_PARENT];
    else
      undefine top_word;
    end;
    chunk_state[0] := LIVE;
    chunk_state[1] := FREE;

    for c : ctx_t do
      contexts[c].instance := 0;
      free_context(c);
    end;
    epoch := 0;
    credits := CREDITS;
    recovering := false;
    engine_in_reset := false;
    engine_resets := 0;

    flush_fifos();
    fifos_running := true;

    for s : stage_t do
      clear_return(stages[s]);
    end;
    last_was_write := false;
    sram_in_reset := false;
    sram_resets := 0;

    host_pc := H_START;
    live_version := 0;
    undefine build_version;
    host_target := T_NONE;
    undefine host_op;
    host_done := false;
    abort_flag := false;
    drain_busy := false;
  end;
end;

-- host and table-access queue

rule "host starts a change"
  host_pc = H_START
==>
begin
  build_version := (live_version + 1) % 4;
  assert chunk_state[build_version % 2] = FREE "chunk reused before it was freed";
  chunk_state[build_version % 2] := BUILDING;
  host_pc := H_WRITE_CHUNK;
end;

rule "queue sends an access"
  (host_pc = H_WRITE_CHUNK | host_pc = H_COMMIT) & host_target = T_NONE & !host_done
==>
begin
  if abort_flag then
    host_done := true;
  else
    if host_pc = H_WRITE_CHUNK then
      host_op := OP_CHUNK;
      host_target := T_SRAM;
    else
      host_op := OP_PARENT;
      host_target := (placement = PARENT_IN_TOP) ? T_TOP : T_SRAM;
    end;
  end;
end;

rule "queue takes the answer"
  host_done
==>
begin
  host_done := false;
  undefine host_op;
  if host_pc = H_WRITE_CHUNK then
    host_pc := H_COMMIT;
  else
    -- drain snapshot: every context busy now
    for c : ctx_t do
      contexts[c].in_drain := contexts[c].state != C_FREE;
    end;
    drain_busy := true;
    host_pc := H_DRAIN;
  end;
end;

rule "lookup drain completes"
  host_pc = H_DRAIN & !exists c : ctx_t do contexts[c].in_drain end
==>
begin
  drain_busy := false;
  host_pc := H_CHECK;
end;

rule "host reads the abort flag"
  host_pc = H_CHECK
==>
begin
  if abort_flag then
    abort_flag := false;
    host_pc := H_WRITE_CHUNK;
  else
    chunk_state[live_version % 2] := FREE;
    undefine sram[live_version % 2];
    live_version := build_version;
    undefine build_version;
    host_pc := H_START;
  end;
end;

procedure host_write(aborted : boolean);
var s : slot_t;
begin
  if aborted then
    abort_flag := true;
  else
    s := build_version % 2;
    if host_op = OP_CHUNK then
      assert chunk_state[s] = BUILDING "host writes a chunk that lookups can reach";
      sram[s] := build_version;
    else
      assert !isundefined(sram[s]) & sram[s] = build_version
        "commit publishes an unwritten chunk";
      cover "commit issued behind a lookup read in the sram pipeline" host_target = T_SRAM & read_in_flight();
      if host_target = T_TOP then
        top_word := build_version;
      else
        sram[ADDR_PARENT] := build_version;
      end;
      chunk_state[s] := LIVE;
      chunk_state[1 - s] := STALE;
    end;
  end;
  host_target := T_NONE;
  host_done := true;
end;

-- engine, one clk_lookup edge

ruleset key_arrives : boolean do
  rule "engine cycle"
    !engine_in_reset
  ==>
  var
    popped : return_r;
    reader : ctx_t;
    reading : boolean;
    issuer : ctx_t;
    issuing : boolean;
    writing_top : boolean;
    starter : ctx_t;
    starting : boolean;
  begin
    -- return port
    clear_return(popped);
    if fifos_running & return_count > 0 then
      popped := return_fifo[0];
      for i : 0..CREDITS-2 do
        return_fifo[i] := return_fifo[i + 1];
      end;
      undefine return_fifo[CREDITS-1];
      return_count := return_count - 1;
    end;
    cover "stale return discarded" popped.valid & popped.epoch != epoch;
    if popped.valid & (popped.epoch = epoch | FAULT = 2) then
      assert contexts[popped.ctx].state = C_WAIT_PARENT |
             contexts[popped.ctx].state = C_WAIT_CHILD
        "return for a context that is not waiting";
      assert contexts[popped.ctx].instance = popped.instance
        "return delivered to a later lookup";
      assert credits < CREDITS "credit overflow";
      credits := credits + 1;
      if contexts[popped.ctx].state = C_WAIT_PARENT then
        contexts[popped.ctx].parent_seen := popped.data;
        contexts[popped.ctx].state := C_ISSUE_CHILD;
      else
        assert popped.data = contexts[popped.ctx].parent_seen
          "child word does not match the parent";
        free_context(popped.ctx);
      end;
    end;

    -- top-level read; a host write to the word in the same cycle stalls it
    writing_top := host_target = T_TOP;
    reading := false;
    for c : ctx_t do
      if !reading & contexts[c].state = C_TOP_READ then
        reader := c;
        reading := true;
      end;
    end;
    if reading then
      cover "top-level read stalled by a host write" writing_top;
      if writing_top & FAULT = 3 then
        error "top-level read returns a word mixed with a host write";
      elsif !writing_top then
        contexts[reader].parent_seen := top_word;
        contexts[reader].state := C_ISSUE_CHILD;
      end;
    end;
    if writing_top then
      host_write(false);
    end;

    -- request port, lowest context first
    issuing := false;
    for c : ctx_t do
      if !issuing & (contexts[c].state = C_ISSUE_PARENT |
                     contexts[c].state = C_ISSUE_CHILD) then
        issuer := c;
        issuing := true;
      end;
    end;
    if issuing & credits > 0 & fifos_running & request_count < REQ_DEPTH then
      request_fifo[request_count].epoch := epoch;
      request_fifo[request_count].ctx := issuer;
      request_fifo[request_count].instance := contexts[issuer].instance;
      if contexts[issuer].state = C_ISSUE_PARENT then
        request_fifo[request_count].addr := ADDR_PARENT;
        contexts[issuer].state := C_WAIT_PARENT;
      else
        request_fifo[request_count].addr := contexts[issuer].parent_seen % 2;
        contexts[issuer].state := C_WAIT_CHILD;
      end;
      request_count := request_count + 1;
      credits := credits - 1;
    end;

    -- key port
    starting := false;
    for c : ctx_t do
      if !starting & contexts[c].state = C_FREE then
        starter := c;
        starting := true;
      end;
    end;
    if key_arrives & starting & fifos_running then
      contexts[starter].instance := 1 - contexts[starter].instance;
      if placement = PARENT_IN_TOP then
        contexts[starter].state := C_TOP_READ;
      else
        contexts[starter].state := C_ISSUE_PARENT;
      end;
    end;

    -- credits come back once nothing from before the reset can return
    cover "credits restored with a lookup waiting" recovering & fifos_running & pipeline_empty() & waiting_to_issue();
    if recovering & fifos_running & pipeline_empty() then
      credits := CREDITS;
      recovering := false;
    end;
  end;
end;

-- sram controller, one clk_sram edge

rule "sram cycle"
  !sram_in_reset
==>
var
  next_entry : return_r;
  s : slot_t;
begin
  -- capture register to the return crossing; a return never waits
  if stages[STAGES-1].valid & fifos_running then
    assert return_count < CREDITS "return FIFO overflow";
    return_fifo[return_count] := stages[STAGES-1];
    return_count := return_count + 1;
  end;
  for i : 1..STAGES-1 do
    stages[STAGES - i] := stages[STAGES - i - 1];
  end;

  -- one command per cycle; host first, and an idle cycle after a write
  clear_return(next_entry);
  if host_target = T_SRAM then
    host_write(false);
    last_was_write := true;
  elsif !last_was_write & fifos_running & request_count > 0 then
    next_entry.valid := true;
    next_entry.epoch := request_fifo[0].epoch;
    next_entry.ctx := request_fifo[0].ctx;
    next_entry.instance := request_fifo[0].instance;
    if request_fifo[0].addr != ADDR_PARENT then
      s := request_fifo[0].addr;
      assert chunk_state[s] = LIVE | chunk_state[s] = STALE
        "lookup reads a freed or unbuilt chunk";
      cover "lookup reads the old chunk after the commit" chunk_state[s] = STALE;
    end;
    next_entry.data := sram[request_fifo[0].addr];
    for i : 0..REQ_DEPTH-2 do
      request_fifo[i] := request_fifo[i + 1];
    end;
    undefine request_fifo[REQ_DEPTH-1];
    request_count := request_count - 1;
  else
    last_was_write := false;
  end;
  stages[0] := next_entry;
end;

-- resets

rule "engine reset starts"
  !engine_in_reset & engine_resets < MAX_ENGINE_RESETS
==>
begin
  engine_in_reset := true;
  engine_resets := engine_resets + 1;
  abort_lookups();
  flush_fifos();
end;

rule "engine reset ends"
  engine_in_reset
==>
begin
  engine_in_reset := false;
  if FAULT = 1 then
    credits := CREDITS;
    recovering := false;
  end;
end;

-- new commands stop at once; writes already issued have reached the array,
-- and reads in the SRAM pipeline are dropped
rule "sram reset starts"
  !sram_in_reset & sram_resets < MAX_SRAM_RESETS
==>
begin
  sram_in_reset := true;
  sram_resets := sram_resets + 1;
  for s : stage_t do
    clear_return(stages[s]);
  end;
  last_was_write := false;
  abort_lookups();
  flush_fifos();
end;

rule "sram reset ends"
  sram_in_reset
==>
begin
  sram_in_reset := false;
end;

-- the receiving side answers every host access, also in reset
rule "top-level port in reset answers"
  engine_in_reset & host_target = T_TOP
==>
begin
  host_write(true);
end;

rule "sram in reset answers"
  sram_in_reset & host_target = T_SRAM
==>
begin
  cover "host write aborted by an sram reset" host_op = OP_CHUNK;
  host_write(true);
end;

rule "flush barrier ends"
  !fifos_running & !engine_in_reset & !sram_in_reset
==>
begin
  fifos_running := true;
end;

-- checks

invariant "parent points at a live chunk"
  chunk_state[parent_version() % 2] = LIVE &
  !isundefined(sram[parent_version() % 2]) &
  sram[parent_version() % 2] = parent_version();

liveness "host completes changes"
  host_pc = H_START;

ruleset c : ctx_t do
  liveness "every lookup ends"
    contexts[c].state = C_FREE;
end;
