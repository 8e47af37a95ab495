-- ============================================================================
-- pxm_ring.m : line handshake between line writer and expander
-- ============================================================================

const
  RING: 3;                             -- ring lines
  WINDOW: 2;                           -- RING - 1 lines readable at once
  WORDS: 2;                            -- words of a line
  BANKS: 2;
  FRAME_LINES: 4;
  PANEL_ROWS: 3;
  ROW_GROUPS: 2;
  MAX_BASE: 3;
  BLANK: 3;                            -- offsets 0 to 2, 3 for a blank run
  ALL_RELEASED: FRAME_LINES;

type
  line_t: 0..FRAME_LINES;               -- FRAME_LINES: past the last line
  ring_t: 0..RING-1;
  word_t: 0..WORDS-1;
  row_t: 0..PANEL_ROWS-1;
  group_t: 0..ROW_GROUPS-1;
  base_t: 0..MAX_BASE;
  offset_t: 0..BLANK;
  reach_t: 0..MAX_BASE+BLANK;
  parity_t: 0..1;

  content_t: record
    frame: parity_t;
    line: line_t;
  end;

var
  -- source and line writer
  early_allowed: boolean;
  source_frame: parity_t;
  source_line: line_t;
  source_word: word_t;
  source_sof: boolean;                 -- the source presents a src_sof beat
  ended_early: boolean;
  lines_complete: line_t;
  write_valid: boolean;
  write_line: line_t;
  write_word: word_t;
  write_last: boolean;
  ring: array[ring_t] of array[word_t] of content_t;

  -- expander
  panel_active: boolean;
  all_offered: boolean;
  panel_frame: parity_t;
  row: row_t;
  group: group_t;
  base: base_t;
  frame_base: base_t;
  offset: offset_t;
  word: word_t;
  release_below: 0..ALL_RELEASED;

  -- read in the request register
  read_valid: boolean;
  read_line: line_t;
  read_word: word_t;
  read_last: boolean;
  read_frame: parity_t;

  issued: boolean;

function bank_of(l: line_t; w: word_t): 0..BANKS-1;
begin
  return (w + l % RING) % BANKS;
end;

-- a run's line is unavailable when it is blank, released, outside the
-- window, past the frame, or never arrives after an early restart
function unavailable(): boolean;
var s: reach_t;
begin
  if offset = BLANK then return true; endif;
  s := base + offset;
  return s < frame_base | s > frame_base + WINDOW - 1 | s >= FRAME_LINES
         | (ended_early & s >= lines_complete);
end;

startstate "source with and without early restarts"
begin
  undefine ring;
  early_allowed := true;
  source_frame := 0;
  source_line := 0;
  source_word := 0;
  source_sof := true;
  ended_early := false;
  lines_complete := 0;
  write_valid := false;
  undefine write_line;
  undefine write_word;
  undefine write_last;
  panel_active := false;
  all_offered := false;
  undefine panel_frame;
  undefine row;
  undefine group;
  undefine base;
  undefine frame_base;
  undefine offset;
  undefine word;
  release_below := ALL_RELEASED;
  read_valid := false;
  undefine read_line;
  undefine read_word;
  undefine read_last;
  undefine read_frame;
  issued := false;
end;

startstate "source without early restarts"
begin
  undefine ring;
  early_allowed := false;
  source_frame := 0;
  source_line := 0;
  source_word := 0;
  source_sof := true;
  ended_early := false;
  lines_complete := 0;
  write_valid := false;
  undefine write_line;
  undefine write_word;
  undefine write_last;
  panel_active := false;
  all_offered := false;
  undefine panel_frame;
  undefine row;
  undefine group;
  undefine base;
  undefine frame_base;
  undefine offset;
  undefine word;
  release_below := ALL_RELEASED;
  read_valid := false;
  undefine read_line;
  undefine read_word;
  undefine read_last;
  undefine read_frame;
  issued := false;
end;

-- One rule is one core_clk cycle. The environment picks the source beat,
-- whether the arbiter grants the read (a write to its bank always wins),
-- queue space, and the table: the next row's base and the next run's
-- offset and word.
ruleset source_valid: boolean; restart: boolean; grant: boolean; space: boolean;
        next_base: base_t; next_offset: offset_t; next_word: word_t do
rule "cycle"
  -- choices that cannot change the outcome take one value
  (!restart | early_allowed & source_valid & !source_sof & source_line < FRAME_LINES)
  & (source_valid | !source_sof & source_line < FRAME_LINES)
  & (!grant | read_valid)
  & (space | panel_active & !all_offered)
  & (next_base = 0 | panel_active & !all_offered & group = ROW_GROUPS - 1 | !panel_active & source_sof)
  & (next_offset = 0 & next_word = 0 | panel_active & !all_offered | !panel_active & source_sof)
  & (next_word = 0 | next_offset != BLANK)
==>
var
  accept: boolean;
  start_frame: boolean;
  granted: boolean;
  group_ready: boolean;
  offer: boolean;
  blank: boolean;
  line_done: boolean;
  s: reach_t;
begin
  issued := false;

  -- arbiter: the write first
  granted := read_valid & grant
             & !(write_valid & bank_of(write_line, write_word) = bank_of(read_line, read_word));
  if granted then
    assert ring[read_line % RING][read_word].frame = read_frame
           & ring[read_line % RING][read_word].line = read_line "read sees an overwritten line";
    assert source_frame != read_frame | read_line < lines_complete "read of an incomplete line";
  endif;
  group_ready := !read_valid | granted;

  -- writer: beats, line counts and the src_sof hold
  accept := false;
  start_frame := false;
  line_done := false;
  if source_sof then
    if !panel_active then
      start_frame := true;
    elsif lines_complete < FRAME_LINES then
      ended_early := true;
    endif;
  elsif source_valid & restart & source_line < FRAME_LINES then
    source_sof := true;
    if panel_active & lines_complete < FRAME_LINES then
      ended_early := true;
    endif;
  elsif source_valid & source_line < FRAME_LINES then
    accept := source_line < release_below + RING;
  endif;

  -- expander: the run's line must be complete or unavailable
  offer := false;
  blank := false;
  if panel_active & !all_offered then
    blank := unavailable();
    if blank then
      offer := true;
    else
      s := base + offset;
      offer := s < lines_complete;
    endif;
  endif;
  offer := offer & group_ready & space;

  -- registers: ring write
  if write_valid then
    ring[write_line % RING][write_word].frame := source_frame;
    ring[write_line % RING][write_word].line := write_line;
    if write_last then
      lines_complete := write_line + 1;
    endif;
  endif;
  write_valid := false;
  undefine write_line;
  undefine write_word;
  undefine write_last;
  if accept then
    write_valid := true;
    write_line := source_line;
    write_word := source_word;
    write_last := source_word = WORDS - 1;
    if source_word = WORDS - 1 then
      source_word := 0;
      source_line := source_line + 1;
      if source_line = FRAME_LINES then
        -- a complete frame is followed by the next frame's src_sof
        source_sof := true;
      endif;
    else
      source_word := source_word + 1;
    endif;
  endif;

  -- registers: read request
  if granted then
    read_valid := false;
    undefine read_line;
    undefine read_word;
    if read_last then
      -- the frame's last group has been granted
      panel_active := false;
      release_below := ALL_RELEASED;
    endif;
    undefine read_last;
    undefine read_frame;
  endif;

  -- registers: group transfer
  if offer then
    issued := true;
    release_below := frame_base;
    if !blank then
      read_valid := true;
      read_line := base + offset;
      read_word := word;
      read_last := row = PANEL_ROWS - 1 & group = ROW_GROUPS - 1;
      read_frame := panel_frame;
    elsif row = PANEL_ROWS - 1 & group = ROW_GROUPS - 1 then
      panel_active := false;
      release_below := ALL_RELEASED;
    endif;
    offset := next_offset;
    word := next_word;
    if group = ROW_GROUPS - 1 then
      group := 0;
      if row = PANEL_ROWS - 1 then
        all_offered := true;
        undefine row;
        undefine group;
        undefine base;
        undefine frame_base;
        undefine offset;
        undefine word;
      else
        row := row + 1;
        base := next_base;
        if next_base > frame_base then
          frame_base := next_base;
        endif;
      endif;
    else
      group := group + 1;
    endif;
  elsif group_ready & panel_active & !all_offered then
    -- every earlier group is granted, so the waiting group's frame base is released
    release_below := frame_base;
  endif;

  -- frame start: the held src_sof beat is accepted
  if start_frame then
    source_sof := false;
    source_frame := 1 - source_frame;
    source_line := 0;
    ended_early := false;
    lines_complete := 0;
    write_valid := true;
    write_line := 0;
    write_word := 0;
    write_last := WORDS = 1;
    source_word := 1;
    panel_active := true;
    all_offered := false;
    panel_frame := source_frame;
    row := 0;
    group := 0;
    base := next_base;
    frame_base := next_base;
    offset := next_offset;
    word := next_word;
    release_below := 0;
  endif;
end;
endruleset;

invariant "writer never waits while no panel frame runs"
  panel_active | release_below = ALL_RELEASED;

liveness "the expander always issues again"
  issued;
