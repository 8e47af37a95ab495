-- ============================================================================
-- pxm_gather.m : grant, merge, read pipeline and reorder queue
-- ============================================================================

const
  BANKS: 2;
  ROWS: 2;
  PORTS: 4;
  DEPTH: 2;
  LANE_CODES: 7;                       -- left word, right word the same or the next
  OFFERS: 50;                          -- blank, 7 x 7 groups; OFFERS itself is none
  MAX_WAIT: 4;
  READ_STAGES: 4;                      -- t+1 address, t+2 macro, t+3 capture, t+4 return

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  port_t: 0..PORTS-1;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  sequence_t: 0..DEPTH;
  wait_t: 1..MAX_WAIT;
  word_t: 0..BANKS*ROWS-1;              -- a word holds its own bank and row

  request_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
  end;

  tag_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
    expect: word_t;
  end;

  address_t: record
    valid: boolean;
    write: boolean;
    row: row_t;
  end;

  stage_t: record
    valid: boolean;
    data: word_t;
  end;

  slot_rec: record
    valid: boolean;
    landed: array[port_t] of boolean;
    sequence: sequence_t;
  end;

var
  -- macros and their pipeline
  address: array[bank_t] of address_t;
  data: array[2..READ_STAGES] of array[bank_t] of stage_t;

  -- requester ports
  request: array[port_t] of request_t;
  request_slot: slot_t;
  request_wait: wait_t;
  tag: array[1..READ_STAGES] of array[port_t] of tag_t;

  -- reorder queue
  slot: array[slot_t] of slot_rec;
  head: slot_t;
  tail: slot_t;
  count: count_t;
  next_sequence: sequence_t;
  retire_sequence: sequence_t;

  -- writer and checker state
  last_write_bank: bank_t;
  retired: boolean;

function word(b: bank_t; r: row_t): word_t;
begin
  return b * ROWS + r;
end;

function next_slot(s: slot_t): slot_t;
begin
  if s = DEPTH - 1 then return 0; else return s + 1; endif;
end;

function next_in_order(q: sequence_t): sequence_t;
begin
  if q = DEPTH then return 0; else return q + 1; endif;
end;

function occupied(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- every pending request is granted in this cycle
function all_granted(write_bank: 0..BANKS): boolean;
begin
  for p: port_t do
    if request[p].valid then
      if request[p].bank = write_bank then return false; endif;
      for q: port_t do
        if request[q].valid & request[q].bank = request[p].bank & request[q].row != request[p].row then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_tag(var t: tag_t);
begin
  undefine t;
  t.valid := false;
end;

startstate
begin
  for b: bank_t do
    undefine address[b];
    address[b].valid := false;
    for k := 2 to READ_STAGES do
      clear_stage(data[k][b]);
    endfor;
  endfor;
  for p: port_t do
    undefine request[p];
    request[p].valid := false;
    for k := 1 to READ_STAGES do
      clear_tag(tag[k][p]);
    endfor;
  endfor;
  undefine request_slot;
  undefine request_wait;
  for s: slot_t do
    undefine slot[s];
    slot[s].valid := false;
  endfor;
  head := 0;
  tail := 0;
  count := 0;
  next_sequence := 0;
  retire_sequence := 0;
  undefine last_write_bank;
  retired := false;
end;

-- One rule is one core_clk cycle. The environment picks the writer's bank
-- (BANKS for none), pnl_ready, and the expander's offer: none, a blank
-- group, or four ports whose lanes name one word or two neighbouring words.
ruleset write_bank: 0..BANKS; panel_ready: boolean; offer: 0..OFFERS do
rule "cycle"
  -- successive source beats go to successive banks
  (write_bank = BANKS | isundefined(last_write_bank) | write_bank != last_write_bank)
  -- an offer that cannot be taken is the same as none
  & (offer = OFFERS | (count < DEPTH & all_granted(write_bank)))
  -- positions rise along a group, so lane 1 never starts left of lane 0
  & (offer = 0 | offer = OFFERS
     | ((offer - 1) / LANE_CODES) / 2 >= ((offer - 1) % LANE_CODES) / 2)
==>
var
  grant: array[port_t] of boolean;
  winner_row: row_t;
  found: boolean;
  group_ready: boolean;
  take: boolean;
  transfer: boolean;
  s: slot_t;
  b: bank_t;
  all_landed: boolean;
  pending: boolean;
  k: 1..READ_STAGES;
  lane_code: 0..LANE_CODES-1;
  index: 0..BANKS*ROWS-1;
begin
  -- grant: the write first, then the lowest port, equal rows merge
  for p: port_t do
    grant[p] := false;
  endfor;
  for bb: bank_t do
    if bb != write_bank then
      found := false;
      for p: port_t do
        if request[p].valid & request[p].bank = bb & !found then
          found := true;
          winner_row := request[p].row;
        endif;
      endfor;
      for p: port_t do
        if found & request[p].valid & request[p].bank = bb & request[p].row = winner_row then
          grant[p] := true;
        endif;
      endfor;
    endif;
  endfor;

  group_ready := true;
  for p: port_t do
    if request[p].valid & !grant[p] then
      group_ready := false;
    endif;
  endfor;

  -- head of the queue, taken by the blend
  all_landed := slot[head].valid;
  if slot[head].valid then
    for p: port_t do
      if !slot[head].landed[p] then all_landed := false; endif;
    endfor;
  endif;
  take := all_landed & panel_ready;

  transfer := offer != OFFERS & group_ready & count < DEPTH;

  -- crossbar: port p writes word p of its own slot
  for p: port_t do
    if tag[READ_STAGES][p].valid then
      s := tag[READ_STAGES][p].slot;
      b := tag[READ_STAGES][p].bank;
      assert slot[s].valid "word lands in a free slot";
      assert !slot[s].landed[p] "word lands twice";
      assert data[READ_STAGES][b].valid "crossbar selects an empty return register";
      assert data[READ_STAGES][b].data = tag[READ_STAGES][p].expect "word carries the wrong data";
      slot[s].landed[p] := true;
    endif;
  endfor;

  -- retire the head in allocation order
  retired := take;
  if take then
    assert slot[head].sequence = retire_sequence "group retires out of order";
    undefine slot[head];
    slot[head].valid := false;
    head := next_slot(head);
    count := count - 1;
    retire_sequence := next_in_order(retire_sequence);
  endif;

  -- tag pipeline, t+1 to t+4
  for p: port_t do
    k := READ_STAGES;
    while k > 1 do
      tag[k][p] := tag[k - 1][p];
      k := k - 1;
    endwhile;
    if grant[p] then
      tag[1][p].valid := true;
      tag[1][p].bank := request[p].bank;
      tag[1][p].slot := request_slot;
      tag[1][p].expect := word(request[p].bank, request[p].row);
    else
      clear_tag(tag[1][p]);
    endif;
  endfor;

  -- bank pipeline: macro edge at the end of t+1, then the data registers
  for bb: bank_t do
    k := READ_STAGES;
    while k > 2 do
      data[k][bb] := data[k - 1][bb];
      k := k - 1;
    endwhile;
    clear_stage(data[2][bb]);
    if address[bb].valid & !address[bb].write then
      data[2][bb].valid := true;
      data[2][bb].data := word(bb, address[bb].row);
    endif;

    undefine address[bb];
    address[bb].valid := false;
    if bb = write_bank then
      address[bb].valid := true;
      address[bb].write := true;
    else
      for p: port_t do
        if grant[p] & request[p].bank = bb then
          assert !address[bb].valid | address[bb].row = request[p].row "two rows granted on one bank";
          address[bb].valid := true;
          address[bb].write := false;
          address[bb].row := request[p].row;
        endif;
      endfor;
    endif;
  endfor;

  if write_bank < BANKS then
    last_write_bank := write_bank;
  else
    undefine last_write_bank;
  endif;

  -- request registers: hold the losers or load the next group
  if transfer then
    assert !slot[tail].valid "slot allocated before it retired";
    slot[tail].valid := true;
    slot[tail].sequence := next_sequence;
    next_sequence := next_in_order(next_sequence);
    count := count + 1;
    for p: port_t do
      slot[tail].landed[p] := offer = 0;
      undefine request[p];
      request[p].valid := false;
      if offer != 0 then
        -- word index = row x BANKS + bank, so the next word is in the other bank
        lane_code := ((offer - 1) / (p / 2 = 0 ? 1 : LANE_CODES)) % LANE_CODES;
        index := lane_code / 2 + (p % 2 = 1 ? lane_code % 2 : 0);
        request[p].valid := true;
        request[p].bank := index % BANKS;
        request[p].row := index / BANKS;
      endif;
    endfor;
    request_slot := tail;
    tail := next_slot(tail);
  else
    for p: port_t do
      if grant[p] then
        undefine request[p];
        request[p].valid := false;
      endif;
    endfor;
  endif;

  -- bounded wait in the request registers
  pending := false;
  for p: port_t do
    if request[p].valid then pending := true; endif;
  endfor;
  if !pending then
    undefine request_slot;
    undefine request_wait;
  elsif transfer then
    request_wait := 1;
  else
    assert request_wait < MAX_WAIT "group waits too long for its grants";
    request_wait := request_wait + 1;
  endif;
end;
endruleset;

invariant "queue count matches its slots"
  count = occupied();

invariant "every word of a slot is requested, in flight or landed"
  forall s: slot_t do
    forall p: port_t do
      !slot[s].valid | slot[s].landed[p]
      | (!isundefined(request_slot) & request_slot = s & request[p].valid)
      | (exists k: 1..READ_STAGES do tag[k][p].valid & tag[k][p].slot = s endexists)
    endforall
  endforall;

liveness "a group can always retire"
  retired;
