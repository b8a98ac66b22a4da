-- Verbena-GBX block store at the SRAM pins with the registered buffer word of the 1.2 GHz grade

const
  PORTS: 4;
  BANKS: 8;
  RING: 16;
  INDICES: 32;
  OH_SPACING: 4;
  READ_STAGES: 3;
  OVERHEAD: 32;

type
  port_t: 0..PORTS-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..RING-1;
  index_t: 0..INDICES-1;
  cycle_t: 0..7;
  wait_t: 0..7;
  take_t: 0..2;
  word_t: 0..OVERHEAD;
  stage_t: 1..READ_STAGES;
  spacing_t: 0..OH_SPACING;

var
  t: cycle_t;

  -- write windows
  next_take: array [port_t] of index_t;
  held: array [port_t] of boolean;
  staged_index: array [port_t] of array [bank_t] of index_t;
  staged_wait: array [port_t] of array [bank_t] of wait_t;

  -- banks, one row of each port per ring slot
  ring: array [port_t] of array [slot_t] of index_t;

  -- reader and read pipe
  next_issue: index_t;
  since_oh: spacing_t;
  read_address: word_t;
  pipe: array [stage_t] of word_t;

  -- output checker
  last_out: index_t;
  out_since_oh: spacing_t;

-- Bank schedule

function offered_bank(p: port_t; cycle: cycle_t): bank_t;
begin
  return (cycle + 1) % 2 + 2 * ((p + cycle / 2) % 4);
end;

function bank_of(p: port_t; index: index_t): bank_t;
begin
  return (index % RING + 2 * p) % BANKS;
end;

-- Reader

function all_written(index: index_t): boolean;
begin
  return forall p: port_t do
    !isundefined(ring[p][index % RING]) & ring[p][index % RING] = index
  endforall;
end;

-- Reader's next index once this cycle's issue decision is made
function issue_after(): index_t;
begin
  if since_oh != OH_SPACING & (t + 1) % 2 = next_issue % 2 & all_written(next_issue) then
    return (next_issue + 1) % INDICES;
  endif;
  return next_issue;
end;

-- Takes

-- The limit holds in the staging cycle, against the reader's next index at the start of that
-- cycle. A port more than a ring ahead of the reader drops alignment, which belongs to the
-- message model, so here the window simply takes no word whose blocks would not fit.
function fits(p: port_t; blocks: take_t; reader: index_t): boolean;
begin
  return (next_take[p] + blocks - 1 - reader + INDICES) % INDICES < RING;
end;

-- Port 0's word is counted only when it is staged, because nothing looks at it before then.
-- Choosing the count in the staging cycle keeps one state for each held word instead of two.
function port0_may(staged: take_t; take: boolean): boolean;
begin
  if held[0] then
    return staged > 0 & !take & fits(0, staged, next_issue);
  endif;
  return staged = 0 & (!take | fits(0, 1, issue_after()));
end;

procedure stage_blocks(p: port_t; blocks: take_t; written_bank: boolean; reader: index_t);
var
  bank: bank_t;
  left: take_t;
begin
  left := blocks;
  while left > 0 do
    left := left - 1;
    bank := bank_of(p, next_take[p]);
    assert isundefined(staged_index[p][bank]) "two staged blocks need one bank";
    cover "staging slot refilled in its write cycle" written_bank & bank = offered_bank(p, t);
    cover "block staged a ring less one ahead of the reader"
      (next_take[p] - reader + INDICES) % INDICES = RING - 1;
    staged_index[p][bank] := next_take[p];
    staged_wait[p][bank] := 0;
    next_take[p] := (next_take[p] + 1) % INDICES;
  endwhile;
end;

procedure check_output(word: word_t);
begin
  if word = OVERHEAD then
    assert out_since_oh = OH_SPACING "overhead word away from its position";
    out_since_oh := 0;
  else
    assert out_since_oh < OH_SPACING "data word where overhead belongs";
    if !isundefined(last_out) then
      assert word = (last_out + 1) % INDICES "output out of order";
    endif;
    last_out := word;
    out_since_oh := out_since_oh + 1;
  endif;
end;

ruleset t0: cycle_t do
  startstate "aligned at any counter phase"
  begin
    t := t0;
    for p: port_t do
      next_take[p] := 0;
      held[p] := false;
      undefine staged_index[p];
      undefine staged_wait[p];
      undefine ring[p];
    endfor;
    next_issue := 0;
    since_oh := 0;
    undefine read_address;
    undefine pipe;
    undefine last_out;
    out_since_oh := 0;
  end;
endruleset;

-- Port 0 takes a word in any cycle that the buffer handshake allows, and stages one or two of
-- its blocks in the next cycle. Ports 1 to 3 take a word of two blocks whenever they may, so
-- they run at full rate against the ring limit. The schedule treats every port alike, shifted
-- by two banks and two cycles, so the free port 0 stands for the timing of each port.
ruleset staged0: take_t; take0: boolean; oh_ready: boolean do
  rule "core clock cycle"
    port0_may(staged0, take0)
  ==>
  var
    reader: index_t;
    issue: word_t;
    take: array [port_t] of boolean;
    reading: array [bank_t] of boolean;
    writing: array [bank_t] of boolean;
    wrote: array [port_t] of boolean;
    bank: bank_t;
    slot: slot_t;
    index: index_t;
  begin
    -- Issue decision from this cycle's starting state
    reader := next_issue;
    undefine issue;
    if since_oh = OH_SPACING then
      if oh_ready then
        issue := OVERHEAD;
        since_oh := 0;
      endif;
    elsif (t + 1) % 2 = next_issue % 2 & all_written(next_issue) then
      issue := next_issue;
      next_issue := (next_issue + 1) % INDICES;
      since_oh := since_oh + 1;
    endif;

    -- Output register and read pipe
    if !isundefined(pipe[READ_STAGES]) then
      check_output(pipe[READ_STAGES]);
    endif;
    for s := READ_STAGES to 2 by -1 do
      if isundefined(pipe[s-1]) then
        undefine pipe[s];
      else
        pipe[s] := pipe[s-1];
      endif;
    endfor;
    if isundefined(read_address) then
      undefine pipe[1];
    else
      pipe[1] := read_address;
    endif;

    -- Reads on the pins
    for b: bank_t do
      reading[b] := false;
      writing[b] := false;
    endfor;
    if !isundefined(read_address) & read_address != OVERHEAD then
      index := read_address;
      slot := index % RING;
      for p: port_t do
        bank := bank_of(p, index);
        reading[bank] := true;
        assert !isundefined(ring[p][slot]) & ring[p][slot] = index "lane read another block";
        undefine ring[p][slot];
      endfor;
    endif;

    -- Writes on the pins in the offer cycle
    for p: port_t do
      bank := offered_bank(p, t);
      wrote[p] := !isundefined(staged_index[p][bank]);
      if wrote[p] then
        index := staged_index[p][bank];
        slot := index % RING;
        assert bank_of(p, index) = bank "block staged under the wrong bank";
        assert !writing[bank] "two ports write one bank";
        assert !reading[bank] "read and write on one bank";
        assert isundefined(ring[p][slot]) "block overwritten before it was read";
        writing[bank] := true;
        ring[p][slot] := index;
        undefine staged_index[p][bank];
        undefine staged_wait[p][bank];
      endif;
    endfor;

    if !isundefined(read_address) & read_address != OVERHEAD then
      assert read_address % 2 = t % 2 "index read outside its pin cycle";
    endif;

    -- Staged blocks that missed their bank
    for p: port_t do
      for b: bank_t do
        if !isundefined(staged_wait[p][b]) then
          assert staged_wait[p][b] < 7 "staged block waited more than eight cycles";
          staged_wait[p][b] := staged_wait[p][b] + 1;
        endif;
      endfor;
    endfor;

    -- Words taken from the elastic buffers
    -- next_issue has already moved on to its value at the start of the staging cycle.
    take[0] := take0;
    for p: port_t do
      if p > 0 then
        take[p] := !held[p] & fits(p, 2, next_issue);
      endif;
    endfor;

    -- Last cycle's words staged
    stage_blocks(0, staged0, wrote[0], reader);
    for p: port_t do
      if p > 0 & held[p] then
        stage_blocks(p, 2, wrote[p], reader);
      endif;
      held[p] := take[p];
    endfor;

    if isundefined(issue) then
      undefine read_address;
    else
      read_address := issue;
    endif;
    t := (t + 1) % 8;
  end;
endruleset;

liveness "output flows"
  !isundefined(pipe[READ_STAGES]) & pipe[READ_STAGES] != OVERHEAD;
