-- Verbena-GBX block order across the links, message level

const
  PORTS: 2;
  MF_BLOCKS: 4;
  TAGS: 8;
  RING: 8;
  EB_DEPTH: 1;
  SKEW: 1;
  WINDOW: 2;
  STALL_LEAD: 10;

type
  port_t: 0..PORTS-1;
  output_t: 0..PORTS/2-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..RING-1;
  fill_t: 0..RING;
  lead_t: 0..STALL_LEAD;
  eb_count_t: 0..EB_DEPTH;
  mf_pos_t: 0..MF_BLOCKS-1;
  lock_msg_t: enum { LockUp, LockDown };
  align_t: enum { Idle, Hunt, Run };

var
  -- far end and links
  base: tag_t;
  lead: array [port_t] of lead_t;
  stalled: array [port_t] of boolean;
  faults_off: boolean;

  -- rx side
  enabled: array [port_t] of boolean;
  in_reset: array [port_t] of boolean;
  locked: array [port_t] of boolean;

  -- crossings into the core
  eb: array [port_t] of array [0..EB_DEPTH-1] of tag_t;
  eb_count: array [port_t] of eb_count_t;
  lock_msg: array [port_t] of lock_msg_t;
  lock_msg_late: array [port_t] of boolean;

  -- aligner and store
  state: align_t;
  lock_seen: array [port_t] of boolean;
  mf_pos: array [port_t] of mf_pos_t;
  fill: array [port_t] of fill_t;
  ring: array [port_t] of array [slot_t] of tag_t;
  read_index: slot_t;
  last_tag: array [output_t] of tag_t;
  window: 0..WINDOW;
  retried: boolean;

-- Stream positions

function tag_of(p: port_t): tag_t;
begin
  return (base + lead[p]) % TAGS;
end;

function is_mfs(tag: tag_t): boolean;
begin
  return tag % MF_BLOCKS = 0;
end;

function may_advance(p: port_t): boolean;
begin
  if stalled[p] | lead[p] = STALL_LEAD then
    return false;
  endif;
  for q: port_t do
    if q != p & !stalled[q] & lead[p] + 1 > lead[q] + SKEW then
      return false;
    endif;
  endfor;
  return true;
end;

procedure normalize();
begin
  while forall q: port_t do lead[q] > 0 endforall do
    for q: port_t do
      lead[q] := lead[q] - 1;
    endfor;
    base := (base + 1) % TAGS;
  endwhile;
end;

-- The core takes every buffer word and lock change within about one block time, so no
-- port receives a block while a word or an older lock change is still waiting.
function core_kept_up(): boolean;
begin
  return (isundefined(window) | window < WINDOW)
    & forall q: port_t do
        eb_count[q] < EB_DEPTH & (isundefined(lock_msg[q]) | !lock_msg_late[q])
      endforall;
end;

function all_started(): boolean;
begin
  return forall q: port_t do !isundefined(mf_pos[q]) endforall;
end;

function all_seen(): boolean;
begin
  return forall q: port_t do lock_seen[q] endforall;
end;

-- Lock level towards the core

-- A lock rise that the core has not seen yet is cancelled rather than followed by a fall,
-- because the synchronizer misses a pulse that short.
procedure lose_lock(p: port_t);
begin
  if locked[p] then
    locked[p] := false;
    if isundefined(lock_msg[p]) then
      lock_msg[p] := LockDown;
      lock_msg_late[p] := false;
    else
      assert lock_msg[p] = LockUp "lock fell twice";
      undefine lock_msg[p];
      undefine lock_msg_late[p];
    endif;
  endif;
end;

-- Store

procedure clear_store();
begin
  for q: port_t do
    undefine mf_pos[q];
    fill[q] := 0;
    undefine ring[q];
  endfor;
  read_index := 0;
  undefine last_tag;
  undefine window;
end;

procedure drop_alignment();
begin
  clear_store();
  if all_seen() then
    state := Hunt;
    retried := false;
  else
    state := Idle;
    undefine retried;
  endif;
end;

procedure store_block(p: port_t; tag: tag_t);
var
  slot: slot_t;
begin
  slot := (read_index + fill[p]) % RING;
  assert isundefined(ring[p][slot]) "block overwritten before it was read";
  ring[p][slot] := tag;
  fill[p] := fill[p] + 1;
  mf_pos[p] := (mf_pos[p] + 1) % MF_BLOCKS;
end;

-- Started port writes
procedure write_started(p: port_t; tag: tag_t);
begin
  if is_mfs(tag) != (mf_pos[p] = 0) then
    drop_alignment();
  elsif fill[p] = RING then
    cover "port a ring ahead of the reader" true;
    drop_alignment();
  else
    store_block(p, tag);
  endif;
end;

-- After a timeout every port waits for its next multiframe start again.
procedure time_out();
begin
  assert !retried | exists q: port_t do stalled[q] | !locked[q] endexists
    "alignment failed twice with every port locked and running";
  cover "start window expired" true;
  clear_store();
  retried := true;
end;

startstate "all ports disabled"
begin
  base := 0;
  for p: port_t do
    lead[p] := 0;
    stalled[p] := false;
    enabled[p] := false;
    in_reset[p] := false;
    locked[p] := false;
    undefine eb[p];
    eb_count[p] := 0;
    undefine lock_msg[p];
    undefine lock_msg_late[p];
    lock_seen[p] := false;
  endfor;
  faults_off := false;
  state := Idle;
  undefine retried;
  clear_store();
end;

ruleset p: port_t do

  -- Far end and PCS

  rule "block arrives at port"
    may_advance(p) & core_kept_up()
  ==>
  begin
    if locked[p] then
      eb[p][eb_count[p]] := tag_of(p);
      eb_count[p] := eb_count[p] + 1;
    endif;
    for q: port_t do
      if !isundefined(lock_msg[q]) then
        lock_msg_late[q] := true;
      endif;
    endfor;
    if !isundefined(window) & forall q: port_t do lead[p] >= lead[q] endforall then
      window := window + 1;
    endif;
    lead[p] := lead[p] + 1;
    normalize();
  end;

  -- Regaining multiframe lock takes more than a multiframe, far longer than the lock
  -- synchronizer, so the core has always seen the fall before the next rise.
  rule "port gains multiframe lock"
    !stalled[p] & enabled[p] & !in_reset[p] & !locked[p] & isundefined(lock_msg[p])
    & is_mfs(tag_of(p))
  ==>
  begin
    locked[p] := true;
    lock_msg[p] := LockUp;
    lock_msg_late[p] := false;
  end;

  rule "port loses lock"
    !faults_off & !stalled[p] & locked[p] & isundefined(lock_msg[p])
  ==>
  begin
    lose_lock(p);
  end;

  -- Resets and clocks

  rule "rx reset asserted"
    !faults_off & !stalled[p] & !in_reset[p]
  ==>
  begin
    in_reset[p] := true;
    lose_lock(p);
    undefine eb[p];
    eb_count[p] := 0;
  end;

  rule "rx reset released"
    in_reset[p]
  ==>
  begin
    in_reset[p] := false;
  end;

  rule "rx clock stops"
    !faults_off & !in_reset[p] & forall q: port_t do !stalled[q] endforall
  ==>
  begin
    stalled[p] := true;
  end;

  -- The far end kept sending while the clock was away, so the port comes back level with
  -- the others and without lock.
  rule "rx clock returns"
    stalled[p] & isundefined(lock_msg[p])
  ==>
  var
    level: lead_t;
  begin
    stalled[p] := false;
    lose_lock(p);
    level := lead[p];
    for q: port_t do
      if q != p & lead[q] > level then
        level := lead[q];
      endif;
    endfor;
    lead[p] := level;
    normalize();
  end;

  rule "port enable reaches port"
    !enabled[p]
  ==>
  begin
    enabled[p] := true;
  end;

  -- Core side

  rule "core sees lock change"
    !isundefined(lock_msg[p])
  ==>
  begin
    switch lock_msg[p]
    case LockUp:
      if lock_seen[p] | state != Idle then
        error "lock rise while the core has the port locked";
      endif;
      lock_seen[p] := true;
      if all_seen() then
        state := Hunt;
        retried := false;
      endif;
    case LockDown:
      if !lock_seen[p] then
        error "lock fall while the core has the port unlocked";
      endif;
      lock_seen[p] := false;
      drop_alignment();
    endswitch;
    undefine lock_msg[p];
    undefine lock_msg_late[p];
  end;

  rule "core takes block"
    eb_count[p] > 0
  ==>
  var
    tag: tag_t;
    k: eb_count_t;
  begin
    tag := eb[p][0];
    k := 1;
    while k < EB_DEPTH do
      eb[p][k-1] := eb[p][k];
      k := k + 1;
    endwhile;
    undefine eb[p][EB_DEPTH-1];
    eb_count[p] := eb_count[p] - 1;

    switch state
    case Idle:
      cover "block from a port the core has unlocked" !lock_seen[p];

    case Hunt:
      assert lock_seen[p] "hunting with a port unlocked";
      if isundefined(mf_pos[p]) then
        if is_mfs(tag) then
          if isundefined(window) then
            window := 0;
          endif;
          mf_pos[p] := 0;
          store_block(p, tag);
          if all_started() then
            state := Run;
            undefine retried;
            undefine window;
          endif;
        endif;
      else
        write_started(p, tag);
      endif;

    case Run:
      assert lock_seen[p] "running with a port unlocked";
      write_started(p, tag);
    endswitch;
  end;

endruleset;

-- The window counts far-end block times from the first start, the model's stand-in for the
-- core cycle counter.
rule "start window expires"
  !isundefined(window) & window = WINDOW
==>
begin
  time_out();
end;

rule "reader delivers word"
  state = Run & forall q: port_t do fill[q] > 0 endforall
==>
var
  tag: tag_t;
begin
  for j: output_t do
    tag := ring[2*j][read_index];
    assert ring[2*j+1][read_index] = tag "output word pairs blocks of different indices";
    if isundefined(last_tag[j]) then
      assert is_mfs(tag) "output starts away from a multiframe start";
    else
      assert tag = (last_tag[j] + 1) % TAGS "output out of order";
    endif;
    last_tag[j] := tag;
  endfor;

  for q: port_t do
    undefine ring[q][read_index];
    fill[q] := fill[q] - 1;
  endfor;
  read_index := (read_index + 1) % RING;
end;

rule "core reset"
  !faults_off
==>
begin
  for p: port_t do
    enabled[p] := false;
    locked[p] := false;
    undefine lock_msg[p];
    undefine lock_msg_late[p];
    undefine eb[p];
    eb_count[p] := 0;
    lock_seen[p] := false;
  endfor;
  state := Idle;
  undefine retried;
  clear_store();
end;

-- From here on only recovery steps fire, so the liveness check below cannot lean on a
-- reset or lock loss to get out of a stuck state.
rule "faults stop"
  !faults_off
==>
begin
  faults_off := true;
end;

invariant "running means every port started"
  state = Run -> all_started();

invariant "hunting means every port locked"
  state != Idle -> all_seen();

liveness "output flows"
  state = Run & forall q: port_t do fill[q] > 0 endforall;
