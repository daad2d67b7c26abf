-- History pipeline of the tracker, cycle by cycle

const
  WORDS: 2;
  VALUES: 1;
  SECTORS: 2;
  RESETS: 1;
  RETRY_BOUND: 7;
  SEED_BOUND: 4;

type
  word_t: 0..WORDS-1;
  half_t: 0..1;
  page_t: 0..1;
  value_t: 0..VALUES;
  offset_t: 1..VALUES;
  age_t: 0..7;
  wait_t: 0..7;
  record_t: array [page_t] of value_t;
  memory_t: array [word_t] of array [half_t] of record_t;
  access_t: enum { SEED, RETRY, WRITE, SWEEP };
  direction_t: enum { UP, DOWN };

  stage_t: record
    access: access_t;
    word: word_t;
    half: half_t;
    page: page_t;
    value: value_t;
    expect: record_t;
    age: age_t;
  end;

var
  -- banks and the record each read must see
  memory: memory_t;
  logical: memory_t;

  -- pipeline: request, bank pins, macro, pin flop, select, arithmetic
  request: stage_t;
  pins: stage_t;
  macro: stage_t;
  flop: stage_t;
  select: stage_t;
  arith: stage_t;

  -- requests waiting for the port
  seed_pending: boolean;
  seed_word: word_t;
  seed_half: half_t;
  seed_page: page_t;
  seed_wait: wait_t;
  sweeping: boolean;
  sweep_word: word_t;

  -- last step direction of each page type
  direction: array [page_t] of direction_t;

  -- reread FIFO and the sectors in flight
  fifo_count: 0..1;
  ready: 0..SECTORS;
  waiting: 0..SECTORS;
  gap: boolean;
  resets: 0..RESETS;

function in_flight(): 0..SECTORS * 3;
var
  seeds: 0..SECTORS;
begin
  seeds := 0;
  if seed_pending then
    seeds := seeds + 1;
  endif;
  return ready + waiting + seeds;
end;

function seed_at(s: stage_t): boolean;
begin
  return !isundefined(s.access) & s.access = SEED;
end;

function seeds_in_pipe(): 0..6;
var
  n: 0..6;
begin
  n := 0;
  if seed_at(request) then
    n := n + 1;
  endif;
  if seed_at(pins) then
    n := n + 1;
  endif;
  if seed_at(macro) then
    n := n + 1;
  endif;
  if seed_at(flop) then
    n := n + 1;
  endif;
  if seed_at(select) then
    n := n + 1;
  endif;
  if seed_at(arith) then
    n := n + 1;
  endif;
  return n;
end;

function writes_in_pipe(): boolean;
begin
  return (!isundefined(request.access) & (request.access = WRITE | request.access = SWEEP))
       | (!isundefined(pins.access) & (pins.access = WRITE | pins.access = SWEEP));
end;

function pipe_empty(): boolean;
begin
  return isundefined(request.access) & isundefined(pins.access) & isundefined(macro.access)
       & isundefined(flop.access) & isundefined(select.access) & isundefined(arith.access);
end;

procedure clear_memory(var m: memory_t);
begin
  for w: word_t do
    for h: half_t do
      for p: page_t do
        m[w][h][p] := 0;
      end;
    end;
  end;
end;

-- One rising edge of clk_core with the decision of this cycle

procedure clock(decision: access_t; valid: boolean; w: word_t; h: half_t; p: page_t; v: value_t);
var
  chosen: stage_t;
begin
  -- write the reread into the FIFO or return the seed
  if !isundefined(arith.access) then
    if arith.access = RETRY then
      assert fifo_count = 0 "reread FIFO full";
      assert arith.age + 1 <= RETRY_BOUND "reread queued later than the bound";
      fifo_count := 1;
    elsif arith.access = SEED then
      assert ready < SECTORS "too many sectors";
      ready := ready + 1;
    endif;
  endif;

  -- shift the read side
  arith := select;
  select := flop;
  flop := macro;
  undefine macro;

  -- access the bank from the pin flops
  if !isundefined(pins.access) then
    switch pins.access
    case WRITE:
      memory[pins.word][pins.half][pins.page] := pins.value;
    case SWEEP:
      for hh: half_t do
        for pp: page_t do
          memory[pins.word][hh][pp] := 0;
        end;
      end;
    case SEED, RETRY:
      assert memory[pins.word][pins.half] = pins.expect "read returned a stale record";
      macro := pins;
      undefine macro.expect;
    endswitch;
  endif;
  pins := request;
  undefine request;

  -- age the stages
  if !isundefined(pins.access) then
    pins.age := pins.age + 1;
  endif;
  if !isundefined(macro.access) then
    macro.age := macro.age + 1;
  endif;
  if !isundefined(flop.access) then
    flop.age := flop.age + 1;
  endif;
  if !isundefined(select.access) then
    select.age := select.age + 1;
  endif;
  if !isundefined(arith.access) then
    arith.age := arith.age + 1;
  endif;

  -- arbitrate the request register: decision, sweep, seed
  undefine chosen;
  if valid then
    chosen.access := decision;
    chosen.word := w;
    chosen.half := h;
    chosen.page := p;
    chosen.age := 1;
    if decision = WRITE then
      chosen.value := v;
      logical[w][h][p] := v;
    else
      chosen.expect := logical[w][h];
    endif;
  elsif sweeping then
    chosen.access := SWEEP;
    chosen.word := sweep_word;
    chosen.age := 1;
    if sweep_word = WORDS - 1 then
      sweeping := false;
      undefine sweep_word;
    else
      sweep_word := sweep_word + 1;
    endif;
  elsif seed_pending then
    chosen.access := SEED;
    chosen.word := seed_word;
    chosen.half := seed_half;
    chosen.page := seed_page;
    chosen.age := 1;
    chosen.expect := logical[seed_word][seed_half];
    seed_pending := false;
    undefine seed_word;
    undefine seed_half;
    undefine seed_page;
    seed_wait := 0;
  endif;
  request := chosen;

  -- count the cycles a seed waits
  if seed_pending then
    assert seed_wait < SEED_BOUND "seed read starved";
    seed_wait := seed_wait + 1;
  endif;
end;

startstate "after reset"
begin
  clear_memory(memory);
  clear_memory(logical);
  undefine request;
  undefine pins;
  undefine macro;
  undefine flop;
  undefine select;
  undefine arith;
  seed_pending := false;
  undefine seed_word;
  undefine seed_half;
  undefine seed_page;
  seed_wait := 0;
  sweeping := true;
  sweep_word := 0;
  for p: page_t do
    direction[p] := UP;
  end;
  fifo_count := 0;
  ready := 0;
  waiting := 0;
  gap := false;
  resets := 0;
end;

-- Cycles without a decision

rule "idle cycle"
  true
==>
begin
  gap := false;
  clock(SEED, false, 0, 0, 0, 0);
end;

ruleset w: word_t; h: half_t; p: page_t do
  rule "seed request"
    !seed_pending & in_flight() + seeds_in_pipe() < SECTORS
  ==>
  begin
    seed_pending := true;
    seed_word := w;
    seed_half := h;
    seed_page := p;
    seed_wait := 0;
    gap := false;
    clock(SEED, false, 0, 0, 0, 0);
  end;
end;

rule "sequencer takes the reread"
  fifo_count = 1
==>
begin
  fifo_count := 0;
  waiting := waiting - 1;
  ready := ready + 1;
  gap := false;
  clock(SEED, false, 0, 0, 0, 0);
end;

-- Decisions at the final counts

ruleset w: word_t; h: half_t; p: page_t; v: offset_t; d: direction_t do
  rule "good decode writes back"
    ready > 0 & waiting = 0 & !gap
  ==>
  begin
    ready := ready - 1;
    direction[p] := d;
    gap := true;
    clock(WRITE, true, w, h, p, v);
  end;
end;

ruleset w: word_t; h: half_t; p: page_t; d: direction_t do
  rule "heavy decode rereads"
    ready > 0 & waiting = 0 & !gap
  ==>
  begin
    ready := ready - 1;
    waiting := waiting + 1;
    direction[p] := d;
    gap := true;
    clock(RETRY, true, w, h, p, 0);
  end;
end;

ruleset w: word_t; h: half_t; p: page_t do
  rule "failed decode rereads"
    ready > 0 & waiting = 0 & !gap
  ==>
  var
    step: direction_t;
  begin
    step := direction[p];
    ready := ready - 1;
    waiting := waiting + 1;
    gap := true;
    clock(RETRY, true, w, h, p, 0);
  end;

  rule "decode ends without a write"
    ready > 0 & waiting = 0 & !gap
  ==>
  begin
    ready := ready - 1;
    gap := true;
    clock(SEED, false, 0, 0, 0, 0);
  end;
end;

-- Sweep after BIST, requested only while nothing is in flight

rule "sweep request after BIST"
  !sweeping & in_flight() = 0 & pipe_empty() & fifo_count = 0
==>
begin
  sweeping := true;
  sweep_word := 0;
  clear_memory(logical);
  gap := false;
  clock(SEED, false, 0, 0, 0, 0);
end;

-- Core soft reset: the pin flops reset with the tracker

rule "core soft reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  undefine request;
  undefine pins;
  undefine macro;
  undefine flop;
  undefine select;
  undefine arith;
  seed_pending := false;
  undefine seed_word;
  undefine seed_half;
  undefine seed_page;
  seed_wait := 0;
  sweeping := true;
  sweep_word := 0;
  clear_memory(logical);
  for p: page_t do
    direction[p] := UP;
  end;
  fifo_count := 0;
  ready := 0;
  waiting := 0;
  gap := false;
end;

invariant "no write lost"
  (!sweeping & !writes_in_pipe()) -> memory = logical;

invariant "no decision during the sweep"
  sweeping -> ready = 0 & waiting = 0;
