-- Buffer ownership and sector order

const
  BUFFERS: 3;
  COMMANDS: 5;
  OUTSTANDING: 4;
  LIMIT: 2;
  SECTORS: 2;
  RESETS: 2;
  NAND_RESETS: 1;
  QUEUE: 4;

type
  buffer_t: scalarset(BUFFERS);
  command_t: 0..COMMANDS-1;
  count_t: 0..COMMANDS;
  reread_t: 0..LIMIT;
  sector_t: 0..SECTORS;
  slot_t: 0..QUEUE-1;
  fill_t: 0..QUEUE;
  operation_t: enum { READ, PROGRAM };
  bufstate_t: enum { FREE, ENCODE, SEND, FILL, FILLED, SYN, SYNDONE, BM, BMDONE, CHIEN, RECLAIM };
  outcome_t: enum { GOOD, HEAVY, FAILED };
  donekind_t: enum { FILLED_KIND, SENT_KIND, ENDED_KIND };
  seqstate_t: enum { IDLE, FILLING, WAITING, SENDING, STARTING };

  content_t: record
    command: command_t;
    sensing: reread_t;
  end;

  entry_t: record
    operation: operation_t;
    buffer: buffer_t;
    rereads: reread_t;
    keep: boolean;
    ended: boolean;
    aborted: boolean;
    granted: sector_t;
    sent: sector_t;
  end;

  done_t: record
    kind: donekind_t;
    buffer: buffer_t;
    command: command_t;
  end;

  reread_req_t: record
    command: command_t;
    buffer: buffer_t;
    sensing: reread_t;
  end;

var
  -- host and order
  posted: count_t;
  answered: count_t;
  forward: count_t;
  grant: count_t;
  entry: array [command_t] of entry_t;

  -- buffers and their data
  bufstate: array [buffer_t] of bufstate_t;
  content: array [buffer_t] of content_t;

  -- units and result registers
  encoder: buffer_t;
  syn_busy: buffer_t;
  syn_busy_data: content_t;
  syn_held: buffer_t;
  syn_held_data: content_t;
  bm_busy: buffer_t;
  bm_busy_data: content_t;
  bm_held: buffer_t;
  bm_held_data: content_t;
  chien_busy: buffer_t;
  chien_data: content_t;

  -- queues toward and from the sequencer
  cmdq: array [slot_t] of command_t;
  cmdq_count: fill_t;
  rrq: array [slot_t] of reread_req_t;
  rrq_count: fill_t;
  grantq: array [slot_t] of buffer_t;
  grantq_count: fill_t;
  doneq: array [slot_t] of done_t;
  doneq_count: fill_t;

  -- sequencer
  seq_state: seqstate_t;
  seq_buffer: buffer_t;
  seq_command: command_t;
  seq_sensing: reread_t;
  seq_sent: sector_t;
  seq_stale: boolean;

  -- reset and reclaim
  nand_idle_seen: boolean;
  reclaiming: boolean;
  resets: 0..RESETS;
  nand_down: boolean;
  nand_resets: 0..NAND_RESETS;

-- Queue operations

procedure push_cmd(c: command_t);
begin
  assert cmdq_count < QUEUE "command queue overflow";
  cmdq[cmdq_count] := c;
  cmdq_count := cmdq_count + 1;
end;

procedure pop_cmd();
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < cmdq_count then
      cmdq[i] := cmdq[i + 1];
    else
      undefine cmdq[i];
    endif;
  end;
  undefine cmdq[QUEUE - 1];
  cmdq_count := cmdq_count - 1;
end;

procedure push_reread(c: command_t; b: buffer_t; s: reread_t);
begin
  assert rrq_count < 1 "more than one reread queued";
  rrq[rrq_count].command := c;
  rrq[rrq_count].buffer := b;
  rrq[rrq_count].sensing := s;
  rrq_count := rrq_count + 1;
end;

procedure pop_reread();
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < rrq_count then
      rrq[i] := rrq[i + 1];
    else
      undefine rrq[i];
    endif;
  end;
  undefine rrq[QUEUE - 1];
  rrq_count := rrq_count - 1;
end;

procedure push_grant(b: buffer_t);
begin
  assert grantq_count < QUEUE "grant queue overflow";
  grantq[grantq_count] := b;
  grantq_count := grantq_count + 1;
end;

procedure pop_grant();
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < grantq_count then
      grantq[i] := grantq[i + 1];
    else
      undefine grantq[i];
    endif;
  end;
  undefine grantq[QUEUE - 1];
  grantq_count := grantq_count - 1;
end;

procedure push_done(k: donekind_t; b: buffer_t; c: command_t);
begin
  assert doneq_count < QUEUE "done queue overflow";
  doneq[doneq_count].kind := k;
  if k != ENDED_KIND then
    doneq[doneq_count].buffer := b;
  endif;
  doneq[doneq_count].command := c;
  doneq_count := doneq_count + 1;
end;

procedure pop_done();
begin
  for i := 0 to QUEUE - 2 do
    if i + 1 < doneq_count then
      doneq[i] := doneq[i + 1];
    else
      undefine doneq[i];
    endif;
  end;
  undefine doneq[QUEUE - 1];
  doneq_count := doneq_count - 1;
end;

procedure free_buffer(b: buffer_t);
begin
  bufstate[b] := FREE;
  undefine content[b];
end;

-- Sequencer idle as the sequencer sees it

function nand_idle(): boolean;
begin
  return seq_state = IDLE & cmdq_count = 0 & rrq_count = 0 & !nand_down;
end;

-- Oldest read that has not passed the syndrome unit

function syndrome_next(): count_t;
begin
  for c := 0 to COMMANDS - 1 do
    if c >= answered & c < posted then
      if entry[c].operation = READ & !entry[c].ended & !entry[c].aborted then
        if isundefined(entry[c].buffer) then
          return COMMANDS;
        endif;
        if bufstate[entry[c].buffer] = FILL | bufstate[entry[c].buffer] = FILLED then
          return c;
        endif;
      endif;
    endif;
  end;
  return COMMANDS;
end;

-- Discard younger syndrome and BM results

procedure discard_younger();
begin
  if !isundefined(syn_busy) then
    bufstate[syn_busy] := FILLED;
    undefine syn_busy;
    undefine syn_busy_data;
  endif;
  if !isundefined(syn_held) then
    bufstate[syn_held] := FILLED;
    undefine syn_held;
    undefine syn_held_data;
  endif;
  if !isundefined(bm_busy) then
    bufstate[bm_busy] := FILLED;
    undefine bm_busy;
    undefine bm_busy_data;
  endif;
  if !isundefined(bm_held) then
    bufstate[bm_held] := FILLED;
    undefine bm_held;
    undefine bm_held_data;
  endif;
end;

startstate "reset"
begin
  posted := 0;
  answered := 0;
  forward := 0;
  grant := 0;
  undefine entry;
  for b: buffer_t do
    bufstate[b] := FREE;
  end;
  undefine content;
  undefine encoder;
  undefine syn_busy;
  undefine syn_busy_data;
  undefine syn_held;
  undefine syn_held_data;
  undefine bm_busy;
  undefine bm_busy_data;
  undefine bm_held;
  undefine bm_held_data;
  undefine chien_busy;
  undefine chien_data;
  undefine cmdq;
  cmdq_count := 0;
  undefine rrq;
  rrq_count := 0;
  undefine grantq;
  grantq_count := 0;
  undefine doneq;
  doneq_count := 0;
  seq_state := IDLE;
  undefine seq_buffer;
  undefine seq_command;
  undefine seq_sensing;
  undefine seq_sent;
  seq_stale := false;
  nand_idle_seen := true;
  reclaiming := false;
  resets := 0;
  nand_down := false;
  nand_resets := 0;
end;

-- Host

ruleset op: operation_t do
  rule "host sends a command"
    posted < COMMANDS & posted - answered < OUTSTANDING
  ==>
  begin
    entry[posted].operation := op;
    undefine entry[posted].buffer;
    entry[posted].rereads := 0;
    entry[posted].keep := false;
    entry[posted].ended := false;
    entry[posted].aborted := false;
    if op = PROGRAM then
      entry[posted].granted := 0;
      entry[posted].sent := 0;
    endif;
    posted := posted + 1;
  end;
end;

-- Decode control: forwarding and grants

rule "forward a command"
  forward < posted & !reclaiming & !nand_down & cmdq_count < QUEUE
  & (entry[forward].operation = READ | forward = answered)
==>
begin
  push_cmd(forward);
  forward := forward + 1;
end;

ruleset b: buffer_t do
  rule "grant a buffer to a read"
    grant < forward & entry[grant].operation = READ & bufstate[b] = FREE
    & !entry[grant].aborted & !reclaiming & !nand_down
  ==>
  begin
    bufstate[b] := FILL;
    entry[grant].buffer := b;
    push_grant(b);
    grant := grant + 1;
  end;

  rule "start encoding a program sector"
    grant < forward & entry[grant].operation = PROGRAM & bufstate[b] = FREE
    & !entry[grant].aborted & !reclaiming & isundefined(encoder)
  ==>
  begin
    bufstate[b] := ENCODE;
    encoder := b;
  end;
end;

rule "encoder done"
  !isundefined(encoder)
==>
begin
  if entry[grant].aborted | nand_down then
    free_buffer(encoder);
    entry[grant].aborted := true;
  else
    bufstate[encoder] := SEND;
    content[encoder].command := grant;
    content[encoder].sensing := 0;
    push_grant(encoder);
  endif;
  undefine encoder;
  entry[grant].granted := entry[grant].granted + 1;
  if entry[grant].granted = SECTORS then
    grant := grant + 1;
  endif;
end;

rule "pass an ended command at the grant pointer"
  grant < forward & entry[grant].aborted & isundefined(encoder)
==>
begin
  grant := grant + 1;
end;

rule "send ABORTED"
  answered < posted & entry[answered].aborted & answered < grant
  & isundefined(chien_busy)
==>
begin
  if !isundefined(entry[answered].buffer) then
    assert bufstate[entry[answered].buffer] != FILL "ended read still waits for a fill";
  endif;
  undefine entry[answered];
  answered := answered + 1;
end;

-- Sequencer: rereads first, then the command queue in order

rule "sequencer takes a reread"
  seq_state = IDLE & rrq_count > 0
==>
begin
  seq_state := FILLING;
  seq_buffer := rrq[0].buffer;
  seq_command := rrq[0].command;
  seq_sensing := rrq[0].sensing;
  seq_stale := false;
  pop_reread();
end;

rule "sequencer takes a read"
  seq_state = IDLE & rrq_count = 0 & cmdq_count > 0 & grantq_count > 0
  & entry[cmdq[0]].operation = READ
==>
begin
  if bufstate[grantq[0]] != FILL then
    error "read data output into a buffer not granted for a fill";
  endif;
  seq_state := FILLING;
  seq_buffer := grantq[0];
  seq_command := cmdq[0];
  seq_sensing := 0;
  seq_stale := false;
  pop_grant();
  pop_cmd();
end;

rule "sequencer takes a program"
  seq_state = IDLE & rrq_count = 0 & cmdq_count > 0
  & entry[cmdq[0]].operation = PROGRAM
==>
begin
  seq_state := WAITING;
  seq_command := cmdq[0];
  seq_sent := 0;
  seq_stale := false;
  pop_cmd();
end;

rule "sequencer sends a program sector"
  seq_state = WAITING & grantq_count > 0
==>
begin
  if bufstate[grantq[0]] != SEND then
    error "program data input from a buffer not granted for sending";
  endif;
  seq_state := SENDING;
  seq_buffer := grantq[0];
  pop_grant();
end;

rule "port A transfer ends"
  (seq_state = FILLING | seq_state = SENDING) & doneq_count < QUEUE - 1
==>
begin
  if seq_state = FILLING then
    content[seq_buffer].command := seq_command;
    content[seq_buffer].sensing := seq_sensing;
    if !seq_stale then
      push_done(FILLED_KIND, seq_buffer, seq_command);
    endif;
    seq_state := IDLE;
    undefine seq_command;
    undefine seq_sensing;
  else
    if seq_stale then
      seq_state := IDLE;
      undefine seq_command;
      undefine seq_sent;
    else
      push_done(SENT_KIND, seq_buffer, seq_command);
      seq_sent := seq_sent + 1;
      if seq_sent = SECTORS then
        push_done(ENDED_KIND, seq_buffer, seq_command);
        seq_state := IDLE;
        undefine seq_command;
        undefine seq_sent;
      else
        seq_state := WAITING;
      endif;
    endif;
  endif;
  undefine seq_buffer;
  seq_stale := false;
end;

-- Decode control: messages from the sequencer

rule "receive a done message"
  doneq_count > 0
==>
var
  d: done_t;
begin
  d := doneq[0];
  pop_done();
  switch d.kind
  case FILLED_KIND:
    if bufstate[d.buffer] != FILL then
      error "fill done for a buffer that is not being filled";
    endif;
    bufstate[d.buffer] := FILLED;
  case SENT_KIND:
    if bufstate[d.buffer] != SEND then
      error "sector sent from a buffer that is not being sent";
    endif;
    free_buffer(d.buffer);
    entry[d.command].sent := entry[d.command].sent + 1;
  case ENDED_KIND:
    if answered >= posted then
      error "program ended with no command outstanding";
    endif;
    if entry[answered].operation != PROGRAM | entry[answered].sent != SECTORS then
      error "program ended that is not the oldest command";
    endif;
    assert d.command = answered "program end for another command";
    entry[answered].ended := true;
  endswitch;
end;

rule "send the status of a program"
  answered < posted & entry[answered].operation = PROGRAM & entry[answered].ended
==>
begin
  undefine entry[answered];
  answered := answered + 1;
end;

-- Syndrome, BM and Chien in sector order

ruleset b: buffer_t do
  rule "syndrome starts"
    isundefined(syn_busy) & isundefined(syn_held) & bufstate[b] = FILLED
    & syndrome_next() < COMMANDS & entry[syndrome_next()].buffer = b
  ==>
  begin
    bufstate[b] := SYN;
    syn_busy := b;
    syn_busy_data := content[b];
  end;
end;

rule "syndrome done"
  !isundefined(syn_busy)
==>
begin
  bufstate[syn_busy] := SYNDONE;
  syn_held := syn_busy;
  syn_held_data := syn_busy_data;
  undefine syn_busy;
  undefine syn_busy_data;
end;

rule "BM starts"
  !isundefined(syn_held) & isundefined(bm_busy) & isundefined(bm_held)
==>
begin
  bufstate[syn_held] := BM;
  bm_busy := syn_held;
  bm_busy_data := syn_held_data;
  undefine syn_held;
  undefine syn_held_data;
end;

rule "BM done"
  !isundefined(bm_busy)
==>
begin
  bufstate[bm_busy] := BMDONE;
  bm_held := bm_busy;
  bm_held_data := bm_busy_data;
  undefine bm_busy;
  undefine bm_busy_data;
end;

rule "Chien starts"
  !isundefined(bm_held) & isundefined(chien_busy) & answered < posted
  & entry[answered].operation = READ
  & !isundefined(entry[answered].buffer)
  & entry[answered].buffer = bm_held
==>
begin
  bufstate[bm_held] := CHIEN;
  chien_busy := bm_held;
  chien_data := bm_held_data;
  undefine bm_held;
  undefine bm_held_data;
end;

ruleset outcome: outcome_t do
  rule "Chien done and decision"
    !isundefined(chien_busy)
  ==>
  var
    b: buffer_t;
    reread: boolean;
  begin
    b := chien_busy;

    -- check the data delivered
    assert answered < posted "delivery with no command outstanding";
    assert !isundefined(content[b].command) "delivery from a buffer with no data";
    assert chien_data = content[b] "locator computed from other data than delivered";
    assert content[b].command = answered "delivered data of another sector";
    assert content[b].sensing = entry[answered].rereads "delivered data of an older sensing";

    reread := outcome != GOOD & entry[answered].rereads < LIMIT;
    if outcome = HEAVY & reread then
      entry[answered].keep := true;
    endif;
    undefine chien_busy;
    undefine chien_data;

    if reread & nand_down then
      entry[answered].rereads := entry[answered].rereads + 1;
      entry[answered].aborted := true;
      bufstate[b] := RECLAIM;
      undefine entry[answered].buffer;
      reclaiming := true;
      discard_younger();
    elsif reread then
      entry[answered].rereads := entry[answered].rereads + 1;
      bufstate[b] := FILL;
      push_reread(answered, b, entry[answered].rereads);
      discard_younger();
    else
      free_buffer(b);
      undefine entry[answered];
      answered := answered + 1;
    endif;
  end;
end;

-- Core soft reset

rule "core soft reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  answered := posted;
  forward := posted;
  grant := posted;
  undefine entry;
  for b: buffer_t do
    bufstate[b] := RECLAIM;
  end;
  undefine encoder;
  undefine syn_busy;
  undefine syn_busy_data;
  undefine syn_held;
  undefine syn_held_data;
  undefine bm_busy;
  undefine bm_busy_data;
  undefine bm_held;
  undefine bm_held_data;
  undefine chien_busy;
  undefine chien_data;
  undefine cmdq;
  cmdq_count := 0;
  undefine rrq;
  rrq_count := 0;
  undefine grantq;
  grantq_count := 0;
  undefine doneq;
  doneq_count := 0;
  if seq_state = WAITING then
    seq_state := IDLE;
    undefine seq_command;
    undefine seq_sent;
  elsif seq_state = FILLING | seq_state = SENDING then
    seq_stale := true;
  endif;
  nand_idle_seen := false;
  reclaiming := true;
end;

rule "nand_idle crosses to the core"
  nand_idle_seen != nand_idle()
==>
begin
  nand_idle_seen := nand_idle();
end;

rule "reclaim buffers"
  reclaiming & nand_idle_seen & !nand_down
==>
begin
  for b: buffer_t do
    if bufstate[b] = RECLAIM then
      free_buffer(b);
    endif;
  end;
  reclaiming := false;
end;

-- NAND soft reset: the sequencer stops at once and its crossings empty

procedure end_waiting_sectors();
begin
  for c := 0 to COMMANDS - 1 do
    if c >= answered & c < forward then
      if !entry[c].aborted & !entry[c].ended then
        if entry[c].operation = READ then
          if isundefined(entry[c].buffer) then
            entry[c].aborted := true;
          elsif bufstate[entry[c].buffer] = FILL then
            entry[c].aborted := true;
            bufstate[entry[c].buffer] := RECLAIM;
            undefine entry[c].buffer;
          endif;
        else
          entry[c].aborted := true;
        endif;
      endif;
    endif;
  end;
  for b: buffer_t do
    if bufstate[b] = SEND then
      bufstate[b] := RECLAIM;
    endif;
  end;
  reclaiming := true;
end;

rule "NAND soft reset"
  nand_resets < NAND_RESETS & !nand_down
==>
begin
  nand_resets := nand_resets + 1;
  nand_down := true;
  if seq_state = FILLING then
    undefine content[seq_buffer];
  endif;
  seq_state := STARTING;
  undefine seq_buffer;
  undefine seq_command;
  undefine seq_sensing;
  undefine seq_sent;
  seq_stale := false;
  undefine cmdq;
  cmdq_count := 0;
  undefine rrq;
  rrq_count := 0;
  undefine grantq;
  grantq_count := 0;
  undefine doneq;
  doneq_count := 0;
  nand_idle_seen := false;
  end_waiting_sectors();
end;

rule "NAND soft reset ends"
  nand_down
==>
begin
  end_waiting_sectors();
  nand_down := false;
end;

rule "sequencer initializes the dies"
  seq_state = STARTING & !nand_down
==>
begin
  seq_state := IDLE;
end;

-- Ownership

invariant "one owner per buffer"
  forall b: buffer_t do
    (seq_state = FILLING & seq_buffer = b ? 1 : 0)
    + (seq_state = SENDING & seq_buffer = b ? 1 : 0)
    + (exists i: slot_t do i < grantq_count & grantq[i] = b endexists ? 1 : 0)
    + (exists i: slot_t do i < rrq_count & rrq[i].buffer = b endexists ? 1 : 0)
    + (!isundefined(syn_busy) & syn_busy = b ? 1 : 0)
    + (!isundefined(chien_busy) & chien_busy = b ? 1 : 0)
    + (!isundefined(encoder) & encoder = b ? 1 : 0)
    <= 1
  endforall;

invariant "port A users agree with the buffer state"
  forall b: buffer_t do
    (seq_state = FILLING & seq_buffer = b & !seq_stale -> bufstate[b] = FILL)
    & (seq_state = SENDING & seq_buffer = b & !seq_stale -> bufstate[b] = SEND)
    & ((seq_state = FILLING | seq_state = SENDING) & seq_buffer = b & seq_stale
       -> bufstate[b] = RECLAIM)
  endforall;

invariant "queued buffers agree with the buffer state"
  forall b: buffer_t do
    (exists i: slot_t do i < grantq_count & grantq[i] = b endexists
      -> bufstate[b] = FILL | bufstate[b] = SEND)
    & (exists i: slot_t do i < rrq_count & rrq[i].buffer = b endexists
      -> bufstate[b] = FILL)
  endforall;

invariant "port B users agree with the buffer state"
  forall b: buffer_t do
    (!isundefined(syn_busy) & syn_busy = b -> bufstate[b] = SYN)
    & (!isundefined(syn_held) & syn_held = b -> bufstate[b] = SYNDONE)
    & (!isundefined(bm_busy) & bm_busy = b -> bufstate[b] = BM)
    & (!isundefined(bm_held) & bm_held = b -> bufstate[b] = BMDONE)
    & (!isundefined(chien_busy) & chien_busy = b -> bufstate[b] = CHIEN)
    & (!isundefined(encoder) & encoder = b -> bufstate[b] = ENCODE)
  endforall;

invariant "a buffer serves one sector"
  forall c: command_t do
    forall d: command_t do
      (c != d & c >= answered & c < posted & d >= answered & d < posted
       & entry[c].operation = READ & entry[d].operation = READ
       & !isundefined(entry[c].buffer) & !isundefined(entry[d].buffer))
      -> entry[c].buffer != entry[d].buffer
    endforall
  endforall;

invariant "the sequencer queue has room for every read not yet forwarded"
  forward < posted & !reclaiming & !nand_down -> cmdq_count < QUEUE;

-- Progress

liveness "every command answered and every buffer free"
  answered = COMMANDS & forall b: buffer_t do bufstate[b] = FREE endforall;
