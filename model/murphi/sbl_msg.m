-- ============================================================================
-- sbl_msg.m : learning engine and partition messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  PARTS  : 2;
  FIFO   : 3;      -- items in flight from one partition to the engine
  PROBES : 3;      -- probes of one search

  -- 0 is the design; 1 to 3 break one rule each and must fail
  --   1 the core reset ends before every partition has taken it
  --   2 the engine acts on the result of one partition, not of all
  --   3 a command ends at the issue of its last write, not at acc_done
  --   4 probe results are taken as live without the generation tag
  MUTANT : 0;

type
  part_t   : 0..PARTS-1;
  fifo_t   : 0..FIFO-1;
  count_t  : 0..FIFO;
  probes_t : 0..PROBES;
  search_id_t : 0..3;

  item_kind_t : enum { I_LOOKUP, I_PROBE, I_READ_DONE, I_WRITE_DONE };
  item_t : record
    kind : item_kind_t;
    id   : search_id_t;       -- probes only: the search that issued it
  end;

  access_kind_t : enum { ACC_NONE, ACC_READ, ACC_WRITE };
  partition_t : enum { P_READY, P_RESET, P_CLEAR };

  activity_t : enum { ACT_COMMAND, ACT_DRAIN, ACT_AGING, ACT_APB };
  engine_t   : enum { E_RESET, E_INIT, E_IDLE, E_SEARCH, E_WRITE, E_AGE_READ, E_AGE_WRITE, E_APB };

  tag_t : record
    gen : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  part        : array [part_t] of partition_t;
  reset_seen  : array [part_t] of boolean;
  out         : array [part_t] of array [fifo_t] of item_t;
  out_count   : array [part_t] of count_t;
  buffer      : array [part_t] of access_kind_t;

  engine      : engine_t;
  activity    : activity_t;
  gen         : boolean;
  search_id   : search_id_t;
  issued      : probes_t;
  live        : array [part_t] of probes_t;
  tags        : array [part_t] of array [fifo_t] of tag_t;
  tag_count   : array [part_t] of count_t;
  pending     : array [part_t] of access_kind_t;
  writes_left : 0..3;
  resets_left : 0..1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
procedure push(p : part_t; k : item_kind_t; id : search_id_t);
begin
  assert out_count[p] < FIFO "partition output overflow";
  out[p][out_count[p]].kind := k;
  if k = I_PROBE then
    out[p][out_count[p]].id := id;
  else
    undefine out[p][out_count[p]].id;
  endif;
  out_count[p] := out_count[p] + 1;
end;

procedure pop(p : part_t);
begin
  for i := 0 to FIFO - 2 do
    out[p][i] := out[p][i + 1];
  endfor;
  undefine out[p][FIFO - 1];
  out_count[p] := out_count[p] - 1;
end;

procedure pop_tag(p : part_t);
begin
  for i := 0 to FIFO - 2 do
    tags[p][i] := tags[p][i + 1];
  endfor;
  undefine tags[p][FIFO - 1];
  tag_count[p] := tag_count[p] - 1;
end;

procedure clear_partition(p : part_t);
begin
  for i : fifo_t do
    undefine out[p][i];
  endfor;
  out_count[p] := 0;
  buffer[p] := ACC_NONE;
end;

procedure clear_engine();
begin
  for p : part_t do
    for i : fifo_t do
      undefine tags[p][i];
    endfor;
    tag_count[p] := 0;
    pending[p] := ACC_NONE;
  endfor;
  undefine activity;
  undefine issued;
  undefine live;
  undefine writes_left;
  gen := false;
end;

function all_ready() : boolean;
begin
  return forall p : part_t do part[p] = P_READY endforall;
end;

-- The partitions return the results of a probe in one cycle, and the engine
-- takes them together.
function complete() : boolean;
begin
  if MUTANT = 2 then
    return live[0] > 0;
  endif;
  return forall p : part_t do live[p] > 0 endforall;
end;

function no_access() : boolean;
begin
  return forall p : part_t do pending[p] = ACC_NONE endforall;
end;

procedure send_access(p : part_t; k : access_kind_t);
begin
  if part[p] != P_READY then
    error "access sent to a partition that is in reset or clearing";
  endif;
  if pending[p] != ACC_NONE | buffer[p] != ACC_NONE then
    error "second access to a partition before acc_done";
  endif;
  pending[p] := k;
  buffer[p] := k;
end;

procedure end_activity();
begin
  engine := E_IDLE;
  undefine activity;
  undefine issued;
  undefine live;
  undefine writes_left;
end;

-- ----------------------------------------------------------------------------
-- Descriptors
-- ----------------------------------------------------------------------------
-- A lookup enters every partition in the same cycle, as the key does.
rule "lookup"
  forall p : part_t do part[p] = P_RESET | out_count[p] < FIFO endforall
==>
begin
  for p : part_t do
    if part[p] != P_RESET then
      push(p, I_LOOKUP, 0);
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Partitions
-- ----------------------------------------------------------------------------
ruleset p : part_t do

  rule "perform access"
    buffer[p] != ACC_NONE & out_count[p] < FIFO
  ==>
  begin
    push(p, (buffer[p] = ACC_READ) ? I_READ_DONE : I_WRITE_DONE, 0);
    buffer[p] := ACC_NONE;
  end;

  rule "partition takes the core reset"
    engine = E_RESET & !reset_seen[p]
  ==>
  begin
    clear_partition(p);
    part[p] := P_RESET;
    reset_seen[p] := true;
  end;

  rule "partition leaves reset"
    engine != E_RESET & part[p] = P_RESET
  ==>
  begin
    part[p] := P_CLEAR;
  end;

  rule "clearing pass ends"
    part[p] = P_CLEAR
  ==>
  begin
    part[p] := P_READY;
  end;

-- ----------------------------------------------------------------------------
-- Engine: items from a partition
-- ----------------------------------------------------------------------------
  rule "engine takes an item"
    out_count[p] > 0
  ==>
  var item : item_t; tag_gen : boolean;
  begin
    item := out[p][0];
    pop(p);
    if engine = E_RESET then
      -- registers held in reset drop the item
    elsif item.kind = I_LOOKUP then
      -- the verdict merge takes it
    elsif item.kind = I_PROBE then
      if tag_count[p] = 0 then
        error "probe result that no probe asked for";
      endif;
      tag_gen := tags[p][0].gen;
      pop_tag(p);
      if engine = E_SEARCH & (tag_gen = gen | MUTANT = 4) then
        if item.id != search_id then
          error "result of an earlier search taken as live";
        endif;
        live[p] := live[p] + 1;
      endif;
    else
      if pending[p] != ((item.kind = I_READ_DONE) ? ACC_READ : ACC_WRITE) then
        error "acc_done that no access asked for";
      endif;
      pending[p] := ACC_NONE;
    endif;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Engine: core reset
-- ----------------------------------------------------------------------------
rule "core reset"
  engine != E_RESET & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  engine := E_RESET;
  for p : part_t do
    reset_seen[p] := false;
  endfor;
  clear_engine();
end;

-- The reset lasts long enough for every partition to take it (43 cycles at
-- least), so the engine never sees an init_done from before the reset.
rule "core reset ends"
  engine = E_RESET & (MUTANT = 1 | forall p : part_t do reset_seen[p] endforall)
==>
begin
  engine := E_INIT;
end;

rule "clearing done seen"
  engine = E_INIT & all_ready()
==>
begin
  engine := E_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Engine: activities between commands
-- ----------------------------------------------------------------------------
ruleset a : activity_t do
rule "start activity"
  engine = E_IDLE
==>
begin
  activity := a;
  if a = ACT_COMMAND | a = ACT_DRAIN then
    engine := E_SEARCH;
    gen := !gen;
    search_id := (search_id + 1) % 4;
    issued := 0;
    for p : part_t do
      live[p] := 0;
    endfor;
  elsif a = ACT_AGING then
    engine := E_AGE_READ;
    for p : part_t do
      send_access(p, ACC_READ);
    endfor;
  else
    engine := E_APB;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Engine: search
-- ----------------------------------------------------------------------------
-- A probe goes to every partition in one cycle, and each partition returns
-- one result for it in issue order. The key probe comes first, and each
-- further probe follows a result that asked for it.
rule "issue probe"
  engine = E_SEARCH & issued < PROBES & (issued = 0 | complete()) &
  (forall p : part_t do out_count[p] < FIFO & tag_count[p] < FIFO endforall)
==>
begin
  for p : part_t do
    if part[p] != P_READY then
      error "probe sent to a partition that is in reset or clearing";
    endif;
    push(p, I_PROBE, search_id);
    tags[p][tag_count[p]].gen := gen;
    tag_count[p] := tag_count[p] + 1;
  endfor;
  issued := issued + 1;
end;

-- The search ends at any complete result and is followed by up to three
-- writes (none after a stash update, a rejection or a miss). Probes still
-- in flight then return as stale results.
ruleset w : 0..3 do
rule "search ends"
  engine = E_SEARCH & complete() & no_access()
==>
begin
  undefine issued;
  undefine live;
  if w = 0 then
    end_activity();
  else
    engine := E_WRITE;
    writes_left := w;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Engine: writes, one at a time
-- ----------------------------------------------------------------------------
ruleset p : part_t do
rule "issue write"
  engine = E_WRITE & writes_left > 0 & no_access()
==>
begin
  send_access(p, ACC_WRITE);
  writes_left := writes_left - 1;
  if MUTANT = 3 & writes_left = 0 then
    end_activity();
  endif;
end;
end;

rule "writes done"
  engine = E_WRITE & writes_left = 0 & no_access()
==>
begin
  end_activity();
end;

-- ----------------------------------------------------------------------------
-- Engine: aging step and APB entry access
-- ----------------------------------------------------------------------------
-- Every partition reads the same row in parallel, and those whose read
-- reports an expiry get a zero write.
ruleset expired : 0..3 do
rule "aging reads done"
  engine = E_AGE_READ & no_access()
==>
begin
  engine := E_AGE_WRITE;
  for p : part_t do
    if (expired >> p) % 2 = 1 then
      send_access(p, ACC_WRITE);
    endif;
  endfor;
end;
end;

rule "aging writes done"
  engine = E_AGE_WRITE & no_access()
==>
begin
  end_activity();
end;

ruleset p : part_t; k : 0..1 do
rule "APB entry access"
  engine = E_APB & isundefined(writes_left)
==>
begin
  send_access(p, (k = 0) ? ACC_READ : ACC_WRITE);
  writes_left := 0;
end;
end;

rule "APB entry access done"
  engine = E_APB & !isundefined(writes_left) & no_access()
==>
begin
  end_activity();
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate
begin
  for p : part_t do
    part[p] := P_READY;
    reset_seen[p] := true;
    clear_partition(p);
  endfor;
  clear_engine();
  engine := E_IDLE;
  search_id := 0;
  resets_left := 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one access outstanding per partition"
  forall p : part_t do buffer[p] = ACC_NONE | pending[p] = buffer[p] | engine = E_RESET endforall;

liveness "engine returns to idle" engine = E_IDLE;

cover "stale result dropped" engine = E_SEARCH & exists p : part_t do tag_count[p] > 0 & tags[p][0].gen != gen endexists;
cover "reset with an access in flight" engine = E_RESET & exists p : part_t do buffer[p] != ACC_NONE endexists;
cover "three writes" engine = E_WRITE & writes_left = 3;
