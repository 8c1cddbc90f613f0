-- ============================================================================
-- sbl_pipe.m : cycle model of lookups, probes, moves and stash
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  WAYS        : 2;
  BANKS       : 2;
  KEYS        : 4;
  DELAY       : 5;      -- SRAM read edge to the engine's result register (c4 .. c8)
  QUIET_LIMIT : 10;

  -- 0 is the design; 1 to 3 break one rule each and must fail
  --   1 drain clears the stash entry when it issues the table write (R4)
  --   2 writes of a move are issued without waiting for acc_done (R2)
  --   3 a move writes the command key first, shallowest level first (R2)
  --   4 the engine takes acc_done from way 0 only, so a way-1 write hangs
  MUTANT      : 0;

type
  way_t   : 0..WAYS-1;
  bank_t  : 0..BANKS-1;
  key_t   : 0..KEYS-1;
  delay_t : 1..DELAY;
  table_t : 0..1;
  depth_t : 0..2;
  quiet_t : 0..QUIET_LIMIT;
  input_t : 0..KEYS;             -- KEYS is no descriptor
  command_t : 0..2*KEYS;         -- 0 none, 1..KEYS add, KEYS+1..2*KEYS delete

  slot_t : record
    full : boolean;
    key  : key_t;
  end;

  level_t   : enum { L_KEY, L_FIRST, L_SECOND };
  op_t      : enum { OP_ADD, OP_DELETE, OP_DRAIN };
  phase_t   : enum { E_IDLE, E_SEARCH, E_MOVE };
  outcome_t : enum { F_NONE, F_MATCH, F_STASH, F_PATH };
  stage_t   : enum { A_NONE, A_ISSUED, A_COPY, A_BUFFER, A_DONE_WAY, A_DONE_TOP };

  search_t : record
    valid     : boolean;
    probe     : boolean;
    key       : key_t;
    level     : level_t;
    index     : way_t;
    gen       : boolean;
    stash_hit : boolean;
    exempt    : boolean;
  end;

  result_t : record
    valid     : boolean;
    gen       : boolean;
    level     : level_t;
    index     : way_t;
    stash_hit : boolean;
    occupant  : array [way_t] of slot_t;
  end;

  access_t : record
    stage : stage_t;
    bank  : bank_t;
    data  : slot_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  hash_table : table_t;
  ways       : array [way_t] of array [bank_t] of slot_t;
  stash      : slot_t;
  bound      : array [key_t] of boolean;

  c0         : slot_t;
  c1         : search_t;
  c2         : search_t;
  c3         : search_t;
  results    : array [delay_t] of result_t;

  phase      : phase_t;
  op         : op_t;
  cmd_key    : key_t;
  gen        : boolean;
  drain_due  : boolean;
  key_pending    : boolean;
  first_pending  : array [way_t] of boolean;
  first_wait     : array [way_t] of boolean;
  second_pending : array [way_t] of boolean;
  second_wait    : array [way_t] of boolean;
  issue          : search_t;
  stash_seen     : boolean;
  x_slot     : array [way_t] of slot_t;
  y_slot     : array [way_t] of slot_t;
  outcome    : outcome_t;
  depth      : depth_t;
  path_way   : way_t;
  step       : depth_t;
  step_sent  : boolean;
  access     : array [way_t] of access_t;
  quiet      : quiet_t;

-- ----------------------------------------------------------------------------
-- Hash tables
-- ----------------------------------------------------------------------------
-- Table 0 reaches a depth-two move: keys 2 and 3 share both slots, and key 0
-- sits in way 0 while its way-1 slot is free. Table 1 gives every key the
-- same two slots, so the stash fills, drains and rejects.
function hash(k : key_t; w : way_t) : bank_t;
begin
  if hash_table = 0 then
    if w = 0 then
      if k <= 1 then return 0; else return 1; endif;
    else
      if k = 0 then return 1; else return 0; endif;
    endif;
  else
    if w = 0 then return 1; else return 0; endif;
  endif;
end;

function holds(s : slot_t; k : key_t) : boolean;
begin
  return s.full & s.key = k;
end;

function copies(k : key_t) : 0..WAYS*BANKS+1;
var n : 0..WAYS*BANKS+1;
begin
  n := 0;
  for w : way_t do
    for b : bank_t do
      if holds(ways[w][b], k) then n := n + 1; endif;
    endfor;
  endfor;
  if holds(stash, k) then n := n + 1; endif;
  return n;
end;

function way_hit(k : key_t) : boolean;
begin
  return exists w : way_t do holds(ways[w][hash(k, w)], k) endexists;
end;

procedure clear_search(var s : search_t);
begin
  s.valid := false;
  undefine s.probe;
  undefine s.key;
  undefine s.level;
  undefine s.index;
  undefine s.gen;
  undefine s.stash_hit;
  undefine s.exempt;
end;

procedure clear_result(var r : result_t);
begin
  r.valid := false;
  undefine r.gen;
  undefine r.level;
  undefine r.index;
  undefine r.stash_hit;
  undefine r.occupant;
end;

procedure clear_slot(var s : slot_t);
begin
  s.full := false;
  undefine s.key;
end;

procedure clear_access(var a : access_t);
begin
  a.stage := A_NONE;
  undefine a.bank;
  undefine a.data;
end;

procedure clear_search_state();
begin
  key_pending := false;
  for w : way_t do
    first_pending[w] := false;
    first_wait[w] := false;
    second_pending[w] := false;
    second_wait[w] := false;
  endfor;
end;

procedure end_command();
begin
  phase := E_IDLE;
  undefine op;
  undefine cmd_key;
  undefine outcome;
  undefine depth;
  undefine path_way;
  undefine step;
  undefine step_sent;
  undefine stash_seen;
  undefine x_slot;
  undefine y_slot;
  clear_search_state();
end;

-- ----------------------------------------------------------------------------
-- Engine: move steps
-- ----------------------------------------------------------------------------
-- Step 2 moves the second occupant, step 1 the first occupant, step 0 writes
-- the command key (or the zero word of a delete).
procedure step_target(s : depth_t; var w : way_t; var b : bank_t; var d : slot_t);
var w1 : way_t;
begin
  w1 := path_way;
  if s = 2 then
    w := w1;
    d := y_slot[w1];
    b := hash(d.key, w);
  elsif s = 1 then
    w := 1 - w1;
    d := x_slot[w1];
    b := hash(d.key, w);
  else
    w := w1;
    b := hash(cmd_key, w);
    if op = OP_DELETE then
      clear_slot(d);
    else
      d.full := true;
      d.key := cmd_key;
    endif;
  endif;
end;

procedure issue_access(s : depth_t);
var w : way_t; b : bank_t; d : slot_t;
begin
  step_target(s, w, b, d);
  if access[w].stage != A_NONE then
    error "second access to a partition before acc_done";
  endif;
  access[w].stage := A_ISSUED;
  access[w].bank := b;
  access[w].data := d;
end;

-- ----------------------------------------------------------------------------
-- Engine: command end
-- ----------------------------------------------------------------------------
procedure finish_command();
begin
  cover "add rejected" op = OP_ADD & outcome = F_NONE & stash.full;
  cover "drain finds no path" op = OP_DRAIN & outcome = F_NONE;
  if op = OP_ADD then
    bound[cmd_key] := bound[cmd_key] | outcome != F_NONE | !stash.full;
    if outcome = F_NONE & !stash.full then
      stash.full := true;
      stash.key := cmd_key;
      drain_due := false;
    endif;
  elsif op = OP_DELETE then
    if outcome = F_STASH then
      clear_slot(stash);
    endif;
    bound[cmd_key] := false;
  else
    if outcome = F_PATH & MUTANT != 1 then
      if !way_hit(cmd_key) then
        error "R4: stash entry cleared before its table copy is written";
      endif;
      clear_slot(stash);
    endif;
  endif;

  if op != OP_DRAIN then
    drain_due := true;
  endif;

  for k : key_t do
    if copies(k) != (bound[k] ? 1 : 0) then
      error "binding lost, invented or duplicated at the end of a command";
    endif;
  endfor;
  end_command();
end;

-- ----------------------------------------------------------------------------
-- Engine: search results
-- ----------------------------------------------------------------------------
procedure finish_search(o : outcome_t; d : depth_t; w1 : way_t);
begin
  outcome := o;
  depth := d;
  path_way := w1;
  clear_search_state();
  clear_search(issue);
  phase := E_MOVE;
  step_sent := false;
  if o = F_PATH | (o = F_MATCH & op != OP_DRAIN) then
    step := (MUTANT = 3) ? 0 : d;
  else
    undefine step;
  endif;
end;

procedure take_result(r : result_t);
var found : boolean; w2 : way_t;
begin
  found := false;
  if r.level = L_KEY then
    x_slot := r.occupant;
    stash_seen := r.stash_hit;
    for w : way_t do
      if !found & holds(r.occupant[w], cmd_key) then
        found := true;
        finish_search(F_MATCH, 0, w);
      endif;
    endfor;
    if !found & op != OP_DRAIN & r.stash_hit then
      found := true;
      finish_search(F_STASH, 0, 0);
    endif;
    if !found & op != OP_DELETE then
      for w : way_t do
        if !found & !r.occupant[w].full then
          found := true;
          finish_search(F_PATH, 0, w);
        endif;
      endfor;
    endif;
    if !found then
      if op = OP_DELETE then
        finish_search(F_NONE, 0, 0);
      else
        for w : way_t do
          first_pending[w] := true;
          first_wait[w] := true;
        endfor;
      endif;
    endif;
  elsif r.level = L_FIRST then
    w2 := 1 - r.index;
    first_wait[r.index] := false;
    y_slot[r.index] := r.occupant[w2];
    if !r.occupant[w2].full then
      finish_search(F_PATH, 1, r.index);
    else
      second_pending[r.index] := true;
      second_wait[r.index] := true;
    endif;
  else
    second_wait[r.index] := false;
    if !r.occupant[r.index].full then
      finish_search(F_PATH, 2, r.index);
    endif;
  endif;

  if phase = E_SEARCH & r.level != L_KEY &
     (forall w : way_t do !first_wait[w] & !second_wait[w] endforall) then
    finish_search(F_NONE, 0, 0);
  endif;
end;

-- The issue register takes the lowest pending probe, first level ahead of
-- second, so results come back in breadth-first order.
procedure load_issue();
var done : boolean;
begin
  done := false;
  if key_pending then
    key_pending := false;
    issue.valid := true;
    issue.probe := true;
    issue.key := cmd_key;
    issue.level := L_KEY;
    issue.index := 0;
    issue.gen := gen;
    done := true;
  endif;
  for w : way_t do
    if !done & first_pending[w] then
      first_pending[w] := false;
      issue.valid := true;
      issue.probe := true;
      issue.key := x_slot[w].key;
      issue.level := L_FIRST;
      issue.index := w;
      issue.gen := gen;
      done := true;
    endif;
  endfor;
  for w : way_t do
    if !done & second_pending[w] then
      second_pending[w] := false;
      issue.valid := true;
      issue.probe := true;
      issue.key := y_slot[w].key;
      issue.level := L_SECOND;
      issue.index := w;
      issue.gen := gen;
      done := true;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Partitions: access arbiter
-- ----------------------------------------------------------------------------
procedure perform_write(w : way_t);
var old : slot_t; b : bank_t;
begin
  b := access[w].bank;
  old := ways[w][b];
  if old.full & bound[old.key] &
     !(access[w].data.full & access[w].data.key = old.key) &
     !(phase != E_IDLE & op = OP_DELETE & cmd_key = old.key) then
    if copies(old.key) < 2 then
      error "R2: a bound entry is overwritten before its copy is written";
    endif;
  endif;
  ways[w][b] := access[w].data;
end;

-- ----------------------------------------------------------------------------
-- Cycle
-- ----------------------------------------------------------------------------
ruleset input : input_t; command : command_t do
rule "cycle"
  command = 0 | (phase = E_IDLE & !(drain_due & stash.full))
==>
var
  read       : search_t;
  result     : result_t;
  granted    : boolean;
  progress   : boolean;
  hit        : boolean;
  seen       : array [way_t] of boolean;
begin
  progress := false;

  -- SRAM read edge of the search leaving c3
  read := c3;
  if read.valid & !read.probe & !read.exempt then
    hit := read.stash_hit | way_hit(read.key);
    if bound[read.key] & !hit then
      error "false miss of a bound key";
    endif;
    if !bound[read.key] & hit then
      error "hit on a key that is not bound";
    endif;
  endif;
  clear_result(result);
  if read.valid & read.probe then
    result.valid := true;
    result.gen := read.gen;
    result.level := read.level;
    result.index := read.index;
    result.stash_hit := read.stash_hit;
    for w : way_t do
      result.occupant[w] := ways[w][hash(read.key, w)];
    endfor;
  endif;

  -- access writes take the edge unless the search owns the bank (R1)
  for w : way_t do
    seen[w] := false;
    switch access[w].stage
    case A_DONE_TOP:
      seen[w] := true;
      clear_access(access[w]);
    case A_DONE_WAY:
      access[w].stage := A_DONE_TOP;
    case A_BUFFER:
      if !(read.valid & hash(read.key, w) = access[w].bank) then
        perform_write(w);
        access[w].stage := A_DONE_WAY;
      endif;
    case A_COPY:
      access[w].stage := A_BUFFER;
    case A_ISSUED:
      access[w].stage := A_COPY;
    else
    endswitch;
  endfor;

  -- engine: result in c8
  if results[DELAY].valid & phase = E_SEARCH & results[DELAY].gen = gen then
    progress := true;
    take_result(results[DELAY]);
  endif;

  -- engine: move steps, one write at a time
  if phase = E_MOVE then
    if exists w : way_t do seen[w] & (MUTANT != 4 | w = 0) endexists then
      progress := true;
      if step = 0 | MUTANT = 3 & step = depth then
        finish_command();
      else
        step := (MUTANT = 3) ? step + 1 : step - 1;
        step_sent := false;
      endif;
    endif;
    if phase = E_MOVE & !isundefined(step) & !step_sent & progress = false then
      progress := true;
      issue_access(step);
      step_sent := true;
      if MUTANT = 1 & op = OP_DRAIN & step = 0 then
        clear_slot(stash);
      endif;
      if MUTANT = 2 & step != 0 then
        step := step - 1;
        step_sent := false;
      endif;
    elsif phase = E_MOVE & isundefined(step) then
      progress := true;
      finish_command();
    endif;
  endif;

  -- key path: a probe takes c1 only when c0 holds no descriptor
  granted := !c0.full & issue.valid;
  c3 := c2;
  c2 := c1;
  if c2.valid then
    c2.stash_hit := holds(stash, c2.key);
  endif;
  if c0.full then
    c1.valid := true;
    c1.probe := false;
    c1.key := c0.key;
    undefine c1.level;
    undefine c1.index;
    undefine c1.gen;
    undefine c1.stash_hit;
    c1.exempt := false;
  elsif granted then
    c1 := issue;
    undefine c1.stash_hit;
    undefine c1.exempt;
    clear_search(issue);
    progress := true;
  else
    clear_search(c1);
  endif;

  -- result pipeline c4 .. c8
  for d := DELAY to 2 by -1 do
    results[d] := results[d - 1];
  endfor;
  results[1] := result;

  -- issue register
  if phase = E_SEARCH & !issue.valid then
    load_issue();
  endif;

  -- descriptor register
  if input = KEYS then
    clear_slot(c0);
  else
    c0.full := true;
    c0.key := input;
  endif;

  -- lookups of a key under command are free to see either state
  if phase != E_IDLE & op != OP_DRAIN then
    if c1.valid & !c1.probe & c1.key = cmd_key then c1.exempt := true; endif;
    if c2.valid & !c2.probe & c2.key = cmd_key then c2.exempt := true; endif;
    if c3.valid & !c3.probe & c3.key = cmd_key then c3.exempt := true; endif;
  endif;

  -- engine: next command, stash drain first
  if phase = E_IDLE then
    if drain_due & stash.full then
      drain_due := false;
      phase := E_SEARCH;
      op := OP_DRAIN;
      cmd_key := stash.key;
      gen := !gen;
      key_pending := true;
    elsif command != 0 then
      phase := E_SEARCH;
      op := (command <= KEYS) ? OP_ADD : OP_DELETE;
      cmd_key := (command <= KEYS) ? command - 1 : command - KEYS - 1;
      gen := !gen;
      key_pending := true;
      progress := true;
    endif;
  endif;

  -- progress while no descriptor is in flight
  if phase = E_IDLE | progress | c0.full |
     (c1.valid & !c1.probe) | (c2.valid & !c2.probe) | (c3.valid & !c3.probe) then
    quiet := 0;
  elsif quiet = QUIET_LIMIT then
    error "engine makes no progress with an idle pipeline";
  else
    quiet := quiet + 1;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
ruleset t : table_t do
startstate
begin
  hash_table := t;
  for w : way_t do
    for b : bank_t do
      clear_slot(ways[w][b]);
    endfor;
    clear_access(access[w]);
  endfor;
  clear_slot(stash);
  for k : key_t do
    bound[k] := false;
  endfor;
  clear_slot(c0);
  clear_search(c1);
  clear_search(c2);
  clear_search(c3);
  for d : delay_t do
    clear_result(results[d]);
  endfor;
  clear_search(issue);
  gen := false;
  drain_due := false;
  quiet := 0;
  end_command();
end;
end;

-- ----------------------------------------------------------------------------
-- Reachability
-- ----------------------------------------------------------------------------
cover "depth-two move" phase = E_MOVE & outcome = F_PATH & depth = 2;
cover "stash entry reinserted" phase = E_MOVE & op = OP_DRAIN & outcome = F_PATH;
cover "write waits for the bank of a search"
  exists w : way_t do access[w].stage = A_BUFFER & c3.valid & hash(c3.key, w) = access[w].bank endexists;
cover "stale probe result" results[DELAY].valid & (phase != E_SEARCH | results[DELAY].gen != gen);
cover "key held twice" exists k : key_t do copies(k) = 2 endexists;
cover "lookup of a key being reinserted" phase = E_MOVE & op = OP_DRAIN & c3.valid & !c3.probe & c3.key = cmd_key;
